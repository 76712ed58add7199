// Clock gate of one macro clock pin.
// A latch that is open while clk is low takes enable | test_enable, and the gated clock is clk AND the latch,
// so the gated clock rises only in a cycle whose enable was high before the edge, and never glitches.
// It is the kit's integrated clock gate, instantiated so that synthesis keeps it as one cell and layout can
// find it beside its macro. test_enable is scan_en: in scan shift every gate is open.
module cwa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
