module cwa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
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

  // scan bypass; the kept net holds the bypass as a selection of its own, so
  // that synthesis merges no logic across it and, in functional mode, the
  // reset reaches the registers only through the second stage
  (* keep *) logic bypassed;
  assign bypassed = test_mode ? rst_n_in : second;
  assign rst_n_out = bypassed;

endmodule
