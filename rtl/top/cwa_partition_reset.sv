module cwa_partition_reset (
  input  logic clk,
  input  logic core_rst_n,
  output logic rst_n
);

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

endmodule
