module cwa_codec_slicer
  import cwa_pkg::*;
#(
  parameter int BLOCK_BUFFERS = 2,
  parameter int BUFFER_BITS = 1
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     block_start,
  input  logic [BUFFER_BITS-1:0]                   block_start_buffer,
  input  logic [BLOCK_BUFFERS-1:0][4*LINE_BITS-1:0] buffer_data,
  input  logic [BLOCK_BUFFERS-1:0][2:0]            buffer_landed,
  input  logic [BLOCK_BUFFERS-1:0]                 buffer_full,
  input  logic [BLOCK_BUFFERS-1:0]                 buffer_partial,
  output logic                                     done_valid,
  output logic [BUFFER_BITS-1:0]                   done_buffer,
  output logic                                     slice_valid,
  output logic                                     slice_first,
  output logic                                     slice_last,
  output logic [BUFFER_BITS-1:0]                   slice_buffer,
  output logic                                     slice_full,
  output logic [CODEC_LANES-1:0][31:0]             slice_words
);

  localparam int SLICE_WIDTH = CODEC_LANES * 32;
  localparam int SLICES = 64 / CODEC_LANES;
  localparam int SLICE_BITS = (SLICES > 8) ? 4 : ((SLICES > 4) ? 3 : 2);
  localparam int LINE_SHIFT = SLICE_BITS - 2;

  logic                   head_valid;
  logic [BUFFER_BITS-1:0] head_buffer;
  logic [SLICE_BITS-1:0]  slice_q;
  logic [2:0]             line_needed;
  logic                   ready;
  logic                   skip;
  logic                   advance;
  logic                   last;

  // blocks in arrival order
  cwa_codec_queue #(
    .DEPTH(BLOCK_BUFFERS),
    .WIDTH(BUFFER_BITS)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(block_start),
    .push_data(block_start_buffer),
    .pop(done_valid),
    .head_valid(head_valid),
    .head_data(head_buffer)
  );

  // a slice waits for its line to land, and a partial block ends at once
  assign line_needed = 3'(slice_q >> LINE_SHIFT);
  assign ready = head_valid && buffer_landed[head_buffer] > line_needed;
  assign skip = head_valid && buffer_partial[head_buffer];
  assign advance = ready || skip;
  assign last = skip || slice_q == SLICE_BITS'(SLICES - 1);

  assign done_valid = advance && last;
  assign done_buffer = head_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_q <= '0;
    end else if (advance) begin
      slice_q <= last ? '0 : slice_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_first <= 1'b0;
      slice_last <= 1'b0;
      slice_buffer <= '0;
      slice_full <= 1'b0;
      slice_words <= '0;
    end else begin
      slice_valid <= advance;
      if (advance) begin
        slice_first <= slice_q == '0;
        slice_last <= last;
        slice_buffer <= head_buffer;
        slice_full <= buffer_full[head_buffer];
        slice_words <= buffer_data[head_buffer][slice_q*SLICE_WIDTH +: SLICE_WIDTH];
      end
    end
  end

endmodule
