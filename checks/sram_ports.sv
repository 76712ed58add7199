// The power run's activity holds each enable alone, so the cycles with a read and a write together are counted
// here, in a run of the bench on the RTL.
module cwa_sram_ports (
  input logic clk,
  input logic read_enable,
  input logic write_enable
);

  longint cycles, reads, writes, both;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    reads <= reads + longint'(read_enable);
    writes <= writes + longint'(write_enable);
    both <= both + longint'(read_enable && write_enable);
  end

  final $display("SRAM_PORTS %m cycles %0d reads %0d writes %0d both %0d", cycles, reads, writes, both);

endmodule

bind cwa_bank cwa_sram_ports u_sram_ports (.clk(clk), .read_enable(read_enable), .write_enable(write_enable));
