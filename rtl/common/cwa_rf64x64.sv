// Register file of 64 rows of 64 bits. Each port's clock pin is gated by that port's enable, since the
// macro draws its clock-pin energy on every edge whatever its enables; the macro's own enables stay wired.
module cwa_rf64x64 (
  input  logic clk,
  input  logic test_enable,
  input  logic read_enable,
  input  logic [5:0] read_row,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  cwa_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  cwa_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_row),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
