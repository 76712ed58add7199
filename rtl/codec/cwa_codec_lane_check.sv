module cwa_codec_lane_check (
  input  logic [31:0] word,
  input  logic [31:0] base,
  output logic        zero,
  output logic        same,
  output logic        fit8,
  output logic        fit16
);

  // the low bits only carry into the range bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign difference = word - base;
  assign zero = word == 32'd0;
  assign same = word == base;

  // a delta fits when every bit above its sign bit repeats the sign
  assign fit8 = (&difference[31:7]) | ~(|difference[31:7]);
  assign fit16 = (&difference[31:15]) | ~(|difference[31:15]);

endmodule
