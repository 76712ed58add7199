module cwa_steer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_waiting,
  input  logic [1:0]   issue_valid,
  input  logic         issue_probe,
  input  logic [29:0]  issue_block,
  input  logic [1:0]   issue_line,
  input  logic [511:0] issue_data,
  input  logic [63:0]  issue_strb,
  output logic [1:0]   in_valid,
  output logic         in_probe,
  output logic [29:0]  in_block,
  output logic [1:0]   in_line,
  output logic [511:0] in_data,
  output logic [63:0]  in_strb
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_probe <= 1'b0;
    end else begin
      in_valid <= issue_valid;
      in_probe <= issue_probe;
    end
  end

  // the bank takes the fields one cycle after they load, so any waiting
  // operation of the pair may reload them
  always_ff @(posedge clk) begin
    if (pair_waiting) begin
      in_block <= issue_block;
      in_line <= issue_line;
      in_data <= issue_data;
      in_strb <= issue_strb;
    end
  end

  // the checks wait for a first reset, as simulation may start from random state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(&issue_valid));
      assert (!(|issue_valid & ~pair_waiting));
    end
  end

endmodule
