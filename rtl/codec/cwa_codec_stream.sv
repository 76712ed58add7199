module cwa_codec_stream
  import cwa_pkg::*;
(
  input  logic [63:0][31:0]      words,
  input  logic                   raw,
  input  logic                   constant,
  input  logic                   delta8,
  input  logic                   delta16,
  output logic [4*LINE_BITS-1:0] stream
);

  localparam int STREAM_BITS = 4 * LINE_BITS;

  logic [63:1][15:0]        delta;
  logic [STREAM_BITS-1:0]   raw_stream;
  logic [STREAM_BITS-1:0]   constant_stream;
  logic [STREAM_BITS-1:0]   delta8_stream;
  logic [STREAM_BITS-1:0]   delta16_stream;

  // low delta bits need only the low word bits
  for (genvar i = 1; i < 64; i++) begin : g_delta
    assign delta[i] = words[i][15:0] - words[0][15:0];
  end

  assign raw_stream = words;
  assign constant_stream = {{(STREAM_BITS - 32){1'b0}}, words[0]};

  always_comb begin
    delta8_stream = '0;
    delta16_stream = '0;
    delta8_stream[31:0] = words[0];
    delta16_stream[31:0] = words[0];
    for (int i = 1; i < 64; i++) begin
      delta8_stream[32 + 8*(i - 1) +: 8] = delta[i][7:0];
      delta16_stream[32 + 16*(i - 1) +: 16] = delta[i];
    end
  end

  assign stream = ({STREAM_BITS{raw}} & raw_stream)
                | ({STREAM_BITS{constant}} & constant_stream)
                | ({STREAM_BITS{delta8}} & delta8_stream)
                | ({STREAM_BITS{delta16}} & delta16_stream);

endmodule
