module cwa_codec_encoder
  import cwa_pkg::*;
#(
  parameter int BUFFER_BITS = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         slice_valid,
  input  logic                         slice_first,
  input  logic                         slice_last,
  input  logic [BUFFER_BITS-1:0]       slice_buffer,
  input  logic                         slice_full,
  input  logic [CODEC_LANES-1:0][31:0] slice_words,
  output logic                         decide_valid,
  output logic [BUFFER_BITS-1:0]       decide_buffer,
  output logic                         decide_full,
  output logic [2:0]                   decide_code
);

  logic [31:0]            base;
  logic [31:0]            base_q;
  logic [CODEC_LANES-1:0] lane_zero;
  logic [CODEC_LANES-1:0] lane_same;
  logic [CODEC_LANES-1:0] lane_fit8;
  logic [CODEC_LANES-1:0] lane_fit16;

  logic                   check_valid;
  logic                   check_first;
  logic                   check_last;
  logic [BUFFER_BITS-1:0] check_buffer;
  logic                   check_full;
  logic [CODEC_LANES-1:0] check_zero;
  logic [CODEC_LANES-1:0] check_same;
  logic [CODEC_LANES-1:0] check_fit8;
  logic [CODEC_LANES-1:0] check_fit16;

  logic                   block_zero;
  logic                   block_same;
  logic                   block_fit8;
  logic                   block_fit16;
  logic                   block_zero_q;
  logic                   block_same_q;
  logic                   block_fit8_q;
  logic                   block_fit16_q;

  // range checks against word 0
  assign base = slice_first ? slice_words[0] : base_q;

  for (genvar lane = 0; lane < CODEC_LANES; lane++) begin : g_lane
    cwa_codec_lane_check u_check (
      .word(slice_words[lane]),
      .base(base),
      .zero(lane_zero[lane]),
      .same(lane_same[lane]),
      .fit8(lane_fit8[lane]),
      .fit16(lane_fit16[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= '0;
      check_valid <= 1'b0;
      check_first <= 1'b0;
      check_last <= 1'b0;
      check_buffer <= '0;
      check_full <= 1'b0;
      check_zero <= '0;
      check_same <= '0;
      check_fit8 <= '0;
      check_fit16 <= '0;
    end else begin
      check_valid <= slice_valid;
      if (slice_valid && slice_first) begin
        base_q <= slice_words[0];
      end
      if (slice_valid) begin
        check_first <= slice_first;
        check_last <= slice_last;
        check_buffer <= slice_buffer;
        check_full <= slice_full;
        check_zero <= lane_zero;
        check_same <= lane_same;
        check_fit8 <= lane_fit8;
        check_fit16 <= lane_fit16;
      end
    end
  end

  // block flags over the slices
  assign block_zero = (&check_zero) && (check_first || block_zero_q);
  assign block_same = (&check_same) && (check_first || block_same_q);
  assign block_fit8 = (&check_fit8) && (check_first || block_fit8_q);
  assign block_fit16 = (&check_fit16) && (check_first || block_fit16_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_zero_q <= 1'b0;
      block_same_q <= 1'b0;
      block_fit8_q <= 1'b0;
      block_fit16_q <= 1'b0;
    end else if (check_valid) begin
      block_zero_q <= block_zero;
      block_same_q <= block_same;
      block_fit8_q <= block_fit8;
      block_fit16_q <= block_fit16;
    end
  end

  // code choice, smallest first
  always_comb begin
    if (block_zero) begin
      decide_code = CODE_ZERO;
    end else if (block_same) begin
      decide_code = CODE_CONST;
    end else if (block_fit8) begin
      decide_code = CODE_DELTA8;
    end else if (block_fit16) begin
      decide_code = CODE_DELTA16;
    end else begin
      decide_code = CODE_RAW;
    end
  end

  assign decide_valid = check_valid && check_last;
  assign decide_buffer = check_buffer;
  assign decide_full = check_full;

endmodule
