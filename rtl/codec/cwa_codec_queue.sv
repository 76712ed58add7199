module cwa_codec_queue #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  logic [DEPTH-1:0]            shift_valid;
  logic [DEPTH-1:0][WIDTH-1:0] shift_data;
  logic [DEPTH-1:0]            next_valid;
  logic [DEPTH-1:0][WIDTH-1:0] next_data;
  logic                        placed;

  // entry 0 is the head, so the head is read straight from flops
  assign head_valid = valid_q[0];
  assign head_data = data_q[0];

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shift_valid[i] = pop ? valid_q[i + 1] : valid_q[i];
      shift_data[i] = pop ? data_q[i + 1] : data_q[i];
    end
    shift_valid[DEPTH - 1] = pop ? 1'b0 : valid_q[DEPTH - 1];
    shift_data[DEPTH - 1] = data_q[DEPTH - 1];

    next_valid = shift_valid;
    next_data = shift_data;
    placed = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (push && !placed && !shift_valid[i]) begin
        next_valid[i] = 1'b1;
        next_data[i] = push_data;
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      data_q <= '0;
    end else begin
      valid_q <= next_valid;
      data_q <= next_data;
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

  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pop |-> valid_q[0]);
  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> (pop || !valid_q[DEPTH - 1]));

endmodule
