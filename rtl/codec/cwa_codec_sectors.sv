module cwa_codec_sectors
  import cwa_pkg::*;
(
  input  logic [2:0] code,
  output logic [3:0] sectors
);

  always_comb begin
    case (code)
      CODE_ZERO: sectors = 4'd0;
      CODE_CONST: sectors = 4'd1;
      CODE_DELTA8: sectors = 4'd3;
      CODE_DELTA16: sectors = 4'd5;
      default: sectors = 4'd8;
    endcase
  end

endmodule
