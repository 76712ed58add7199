module cwa_codec
  import cwa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [27:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [27:0]                scan_out,

  input  logic                       ln_valid,
  input  logic [1:0]                 ln_bank,
  input  logic [ENTRY_BITS-1:0]      ln_entry,
  input  logic [1:0]                 ln_line,
  input  logic [BLOCK_ADDR_BITS-1:0] ln_block,
  input  logic [LINE_BITS-1:0]       ln_data,
  input  logic [LINE_BYTES-1:0]      ln_mask,
  output logic                       ln_free,

  output logic                       fill_valid,
  output logic [1:0]                 fill_bank,
  output logic [ENTRY_BITS-1:0]      fill_entry,
  output logic [1:0]                 fill_line,
  output logic [LINE_BITS-1:0]       fill_data,
  output logic [LINE_BYTES-1:0]      fill_mask,

  output logic                       wsec_valid,
  output logic                       wsec_first,
  output logic                       wsec_last,
  output logic [BLOCK_ADDR_BITS-1:0] wsec_block,
  output logic [2:0]                 wsec_len,
  output logic [SECTOR_BITS-1:0]     wsec_data,
  input  logic                       wsec_credit,

  output logic                       rsec_req,
  output logic [BLOCK_ADDR_BITS-1:0] rsec_block,
  output logic [2:0]                 rsec_len,
  input  logic                       rsec_valid,
  input  logic [SECTOR_BITS-1:0]     rsec_data,
  input  logic                       rsec_last,

  output logic                       meta_req,
  output logic [BLOCK_ADDR_BITS-1:0] meta_req_block,
  input  logic                       meta_rsp_valid,
  input  logic [2:0]                 meta_rsp_code,

  output logic                       meta_upd_valid,
  output logic [BLOCK_ADDR_BITS-1:0] meta_upd_block,
  output logic [2:0]                 meta_upd_code,
  output logic [1:0]                 meta_upd_bank,
  output logic [ENTRY_BITS-1:0]      meta_upd_entry,
  output logic                       meta_upd_write,
  input  logic                       meta_upd_credit
);

  // the top's arbiter starts with one credit per block buffer
  localparam int BLOCK_BUFFERS = 4;
  localparam int BUFFER_BITS = 2;

  logic                                          ln_valid_q;
  logic [1:0]                                    ln_bank_q;
  logic [ENTRY_BITS-1:0]                         ln_entry_q;
  logic [1:0]                                    ln_line_q;
  logic [BLOCK_ADDR_BITS-1:0]                    ln_block_q;
  logic [LINE_BITS-1:0]                          ln_data_q;
  logic [LINE_BYTES-1:0]                         ln_mask_q;

  logic [BLOCK_BUFFERS-1:0]                      busy_q;
  logic [BLOCK_BUFFERS-1:0][2:0]                 landed_q;
  logic [BLOCK_BUFFERS-1:0]                      encoded_q;
  logic [BLOCK_BUFFERS-1:0]                      filled_q;
  logic [BUFFER_BITS-1:0]                        land_buffer_q;
  logic                                          streaming_q;
  logic [2:0]                                    free_pending_q;

  logic [BUFFER_BITS-1:0]                        free_buffer;
  logic [BUFFER_BITS-1:0]                        land_buffer;
  logic                                          block_start;
  logic                                          line_full;
  logic                                          block_partial;
  logic [BLOCK_BUFFERS-1:0]                      release_now;
  logic [2:0]                                    release_count;
  logic [2:0]                                    free_total;

  logic [BLOCK_BUFFERS-1:0][4*LINE_BITS-1:0]     buffer_data;
  logic [BLOCK_BUFFERS-1:0][4*LINE_BYTES-1:0]    buffer_mask;
  logic [BLOCK_BUFFERS-1:0][3:0]                 buffer_line_full;
  logic [BLOCK_BUFFERS-1:0][1:0]                 buffer_bank;
  logic [BLOCK_BUFFERS-1:0][ENTRY_BITS-1:0]      buffer_entry;
  logic [BLOCK_BUFFERS-1:0][BLOCK_ADDR_BITS-1:0] buffer_block;
  logic [BLOCK_BUFFERS-1:0]                      buffer_ready;
  logic                                          block_end;

  logic                                          slice_valid;
  logic                                          slice_first;
  logic                                          slice_last;
  logic [BUFFER_BITS-1:0]                        slice_buffer;
  logic                                          slice_full;
  logic [CODEC_LANES-1:0][31:0]                  slice_words;

  logic                                          decide_valid;
  logic [BUFFER_BITS-1:0]                        decide_buffer;
  logic                                          decide_full;
  logic [2:0]                                    decide_code;
  logic                                          packed_valid;
  logic [BUFFER_BITS-1:0]                        packed_buffer;
  logic                                          filled_valid;
  logic [BUFFER_BITS-1:0]                        filled_buffer;

  assign scan_out = '0;

  // line input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_valid_q <= 1'b0;
      ln_bank_q <= '0;
      ln_entry_q <= '0;
      ln_line_q <= '0;
      ln_block_q <= '0;
      ln_data_q <= '0;
      ln_mask_q <= '0;
    end else begin
      ln_valid_q <= ln_valid;
      ln_bank_q <= ln_bank;
      ln_entry_q <= ln_entry;
      ln_line_q <= ln_line;
      ln_block_q <= ln_block;
      ln_data_q <= ln_data;
      ln_mask_q <= ln_mask;
    end
  end

  // buffer choice, lowest free first
  always_comb begin
    free_buffer = '0;
    for (int b = BLOCK_BUFFERS - 1; b >= 0; b--) begin
      if (!busy_q[b]) begin
        free_buffer = BUFFER_BITS'(b);
      end
    end
  end

  assign block_start = ln_valid_q && ln_line_q == 2'd0;
  assign land_buffer = block_start ? free_buffer : land_buffer_q;
  assign line_full = &ln_mask_q;
  assign block_end = ln_valid_q && ln_line_q == 2'd3;
  assign block_partial = !(line_full && (&buffer_line_full[land_buffer_q][2:0]));

  for (genvar b = 0; b < BLOCK_BUFFERS; b++) begin : g_buffer
    cwa_codec_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .write(ln_valid_q && land_buffer == BUFFER_BITS'(b)),
      .write_line(ln_line_q),
      .write_data(ln_data_q),
      .write_mask(ln_mask_q),
      .write_full(line_full),
      .write_bank(ln_bank_q),
      .write_entry(ln_entry_q),
      .write_block(ln_block_q),
      .data(buffer_data[b]),
      .mask(buffer_mask[b]),
      .line_full(buffer_line_full[b]),
      .bank(buffer_bank[b]),
      .entry(buffer_entry[b]),
      .block(buffer_block[b])
    );

    assign release_now[b] = (packed_valid && packed_buffer == BUFFER_BITS'(b))
                          || (busy_q[b] && filled_q[b] && encoded_q[b]);
  end

  // buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      landed_q <= '0;
      encoded_q <= '0;
      filled_q <= '0;
      land_buffer_q <= '0;
      streaming_q <= 1'b0;
    end else begin
      if (ln_valid_q) begin
        land_buffer_q <= land_buffer;
        streaming_q <= ln_line_q != 2'd3;
        landed_q[land_buffer] <= landed_q[land_buffer] + 3'd1;
      end
      if (block_start) begin
        busy_q[free_buffer] <= 1'b1;
        landed_q[free_buffer] <= 3'd1;
        encoded_q[free_buffer] <= 1'b0;
        filled_q[free_buffer] <= 1'b0;
      end
      if (decide_valid && !decide_full) begin
        encoded_q[decide_buffer] <= 1'b1;
      end
      if (filled_valid) begin
        filled_q[filled_buffer] <= 1'b1;
      end
      for (int b = 0; b < BLOCK_BUFFERS; b++) begin
        if (release_now[b]) begin
          busy_q[b] <= 1'b0;
          filled_q[b] <= 1'b0;
        end
      end
    end
  end

  // credit return, one pulse per released buffer
  always_comb begin
    release_count = '0;
    for (int b = 0; b < BLOCK_BUFFERS; b++) begin
      release_count = release_count + 3'(release_now[b]);
    end
  end

  assign free_total = free_pending_q + release_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending_q <= '0;
      ln_free <= 1'b0;
    end else begin
      ln_free <= free_total != 3'd0;
      free_pending_q <= free_total - 3'(free_total != 3'd0);
    end
  end

  // slices for the encoder
  if (CODEC_LANES == 16) begin : g_line_slices
    // a line a cycle keeps pace with the stream, so the checks take the input register
    assign slice_valid = ln_valid_q;
    assign slice_first = ln_line_q == 2'd0;
    assign slice_last = ln_line_q == 2'd3;
    assign slice_buffer = land_buffer;
    assign slice_full = !block_partial;
    assign slice_words = ln_data_q;
    assign buffer_ready = '1;
  end else begin : g_buffer_slices
    logic [BLOCK_BUFFERS-1:0] buffer_full;
    logic [BLOCK_BUFFERS-1:0] buffer_partial;
    logic [BLOCK_BUFFERS-1:0] sliced_q;
    logic                     sliced_valid;
    logic [BUFFER_BITS-1:0]   sliced_buffer;

    for (genvar b = 0; b < BLOCK_BUFFERS; b++) begin : g_complete
      assign buffer_full[b] = landed_q[b] == 3'd4 && (&buffer_line_full[b]);
      assign buffer_partial[b] = landed_q[b] == 3'd4 && !(&buffer_line_full[b]);
    end

    cwa_codec_slicer #(
      .BLOCK_BUFFERS(BLOCK_BUFFERS),
      .BUFFER_BITS(BUFFER_BITS)
    ) u_slicer (
      .clk(clk),
      .rst_n(rst_n),
      .block_start(block_start),
      .block_start_buffer(free_buffer),
      .buffer_data(buffer_data),
      .buffer_landed(landed_q),
      .buffer_full(buffer_full),
      .buffer_partial(buffer_partial),
      .done_valid(sliced_valid),
      .done_buffer(sliced_buffer),
      .slice_valid(slice_valid),
      .slice_first(slice_first),
      .slice_last(slice_last),
      .slice_buffer(slice_buffer),
      .slice_full(slice_full),
      .slice_words(slice_words)
    );

    // a full block leaves its buffer once the slicer is done with it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sliced_q <= '0;
      end else begin
        if (block_start) begin
          sliced_q[free_buffer] <= 1'b0;
        end
        if (sliced_valid) begin
          sliced_q[sliced_buffer] <= 1'b1;
        end
      end
    end

    assign buffer_ready = sliced_q;
  end

  cwa_codec_encoder #(
    .BUFFER_BITS(BUFFER_BITS)
  ) u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .slice_valid(slice_valid),
    .slice_first(slice_first),
    .slice_last(slice_last),
    .slice_buffer(slice_buffer),
    .slice_full(slice_full),
    .slice_words(slice_words),
    .decide_valid(decide_valid),
    .decide_buffer(decide_buffer),
    .decide_full(decide_full),
    .decide_code(decide_code)
  );

  cwa_codec_packer #(
    .BLOCK_BUFFERS(BLOCK_BUFFERS),
    .BUFFER_BITS(BUFFER_BITS)
  ) u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .full_push(block_end && !block_partial),
    .full_push_buffer(land_buffer_q),
    .buffer_ready(buffer_ready),
    .decide_valid(decide_valid),
    .decide_buffer(decide_buffer),
    .decide_full(decide_full),
    .decide_code(decide_code),
    .buffer_data(buffer_data),
    .buffer_block(buffer_block),
    .buffer_bank(buffer_bank),
    .buffer_entry(buffer_entry),
    .release_valid(packed_valid),
    .release_buffer(packed_buffer),
    .wsec_valid(wsec_valid),
    .wsec_first(wsec_first),
    .wsec_last(wsec_last),
    .wsec_block(wsec_block),
    .wsec_len(wsec_len),
    .wsec_data(wsec_data),
    .wsec_credit(wsec_credit),
    .meta_upd_valid(meta_upd_valid),
    .meta_upd_block(meta_upd_block),
    .meta_upd_code(meta_upd_code),
    .meta_upd_bank(meta_upd_bank),
    .meta_upd_entry(meta_upd_entry),
    .meta_upd_write(meta_upd_write),
    .meta_upd_credit(meta_upd_credit)
  );

  cwa_codec_fill #(
    .BLOCK_BUFFERS(BLOCK_BUFFERS),
    .BUFFER_BITS(BUFFER_BITS)
  ) u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .fill_push(block_end && block_partial),
    .fill_push_buffer(land_buffer_q),
    .buffer_block(buffer_block),
    .buffer_bank(buffer_bank),
    .buffer_entry(buffer_entry),
    .buffer_mask(buffer_mask),
    .done_valid(filled_valid),
    .done_buffer(filled_buffer),
    .meta_req(meta_req),
    .meta_req_block(meta_req_block),
    .meta_rsp_valid(meta_rsp_valid),
    .meta_rsp_code(meta_rsp_code),
    .rsec_req(rsec_req),
    .rsec_block(rsec_block),
    .rsec_len(rsec_len),
    .rsec_valid(rsec_valid),
    .rsec_data(rsec_data),
    .rsec_last(rsec_last),
    .fill_valid(fill_valid),
    .fill_bank(fill_bank),
    .fill_entry(fill_entry),
    .fill_line(fill_line),
    .fill_data(fill_data),
    .fill_mask(fill_mask)
  );

  // the checks wait for a first reset, as simulation may start from random state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  line_into_free_buffer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    block_start |-> !(&busy_q));
  lines_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ln_valid_q |-> ((ln_line_q == 2'd0) == !streaming_q)
                && (ln_line_q == 2'd0 || landed_q[land_buffer_q] == 3'(ln_line_q)));
  partial_block_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    decide_valid && !decide_full |-> busy_q[decide_buffer]);
  lines_back_to_back: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ln_valid_q && ln_line_q != 2'd3 |=> ln_valid_q);

endmodule
