module cwa_stream_mux #(
  parameter int WIDTH = 612
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             first_valid,
  input  logic [WIDTH-1:0] first_payload,
  input  logic             second_valid,
  input  logic [WIDTH-1:0] second_payload,
  output logic             out_valid,
  output logic             out_second,
  output logic [WIDTH-1:0] out_payload
);

  // the arbiter spaces grants, so at most one input is valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= first_valid | second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid | second_valid) begin
      out_second <= second_valid;
      out_payload <= second_valid ? second_payload : first_payload;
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
      assert (!(first_valid & second_valid));
    end
  end

endmodule
