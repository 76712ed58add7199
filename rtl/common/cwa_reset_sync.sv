module cwa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_edge
);

  logic first;
  logic second;

  // the only flops with an asynchronous reset, because assertion must not wait for a clock
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // scan bypass
  // Each term of the selection is a kept net, so that synthesis builds the
  // bypass as two AND terms and an OR: written as one selection, it was built
  // as a glitch-free multiplexer whose third term, rst_n_in AND second, let
  // rst_n_in reach the registers behind it with test_mode held at 0.
  (* keep *) logic functional_term;
  (* keep *) logic test_term;
  assign functional_term = !test_mode && second;
  assign test_term = test_mode && rst_n_in;
  assign rst_n_out = functional_term || test_term;

  // the same reset asserted at the first edge after rst_n_out falls and released one edge after it, for the terms
  // of registers that the reset does not clear: rst_n_out falls at any point of a cycle, and its fall near an
  // edge would reach such a register's bits through paths of different delay. It samples rst_n_out, because
  // the first stage may feed the second alone.
  always_ff @(posedge clk) begin
    rst_n_edge <= rst_n_out;
  end

endmodule
