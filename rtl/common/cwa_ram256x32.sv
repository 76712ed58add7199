// RAM of 256 words. Its clock pin is gated by its enable, since the macro draws its clock-pin energy on every
// edge whatever ce_in is; ce_in stays wired.
module cwa_ram256x32 (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic gated_clk;

  cwa_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  fakeram7_256x32 u_macro (
    .clk(gated_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
