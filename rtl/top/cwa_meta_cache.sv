module cwa_meta_cache (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,
  input  logic [39:3] meta_base,
  input  logic drain,

  input  logic apply_valid,
  input  logic [31:0] apply_block,
  input  logic [2:0] apply_code,
  output logic apply_done,
  input  logic applied_open,

  input  logic meta_req,
  input  logic [31:0] meta_req_block,
  output logic meta_rsp_valid,
  output logic [2:0] meta_rsp_code,

  input  logic clean_req,
  input  logic [31:0] clean_block,
  output logic clean_done,

  output logic writeback_valid,
  output logic [39:3] writeback_addr,
  output logic [63:0] writeback_row,
  input  logic writeback_taken,
  input  logic writeback_done,

  output logic meta_read_valid,
  output logic [39:5] meta_read_addr,
  input  logic meta_read_taken,
  input  logic meta_beat_valid,
  input  logic meta_beat_error,
  input  logic [255:0] meta_beat_data,

  output logic meta_read_error,
  output logic reserved_code,
  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    READ,
    CAPTURE,
    EVICT,
    FETCH,
    AWAIT,
    SETTLE
  } state_t;

  // a probe cleans the row of one block, a drain flush the row of one set
  typedef enum logic [1:0] {
    OP_UPDATE,
    OP_LOOKUP,
    OP_PROBE,
    OP_DRAIN
  } op_t;

  state_t state_q;

  // operation in progress
  op_t op_q;
  logic [31:0] op_block_q;
  logic [2:0] op_code_q;
  logic lookup_pending_q;
  logic [31:0] lookup_block_q;
  logic clean_pending_q;
  logic [31:0] clean_block_q;
  logic clean_done_q;

  // drain walks the sets in order
  logic [7:0] scan_q;
  logic dirty_seen_q;

  // the open row equals the SRAM row at row_set_q once loaded
  logic [7:0] row_set_q;
  logic [19:0] row_tag_q;
  logic [63:0] row_data_q;

  logic [255:0] valid_q;
  logic [255:0] dirty_q;

  // CHECK's valid and dirty writes land one cycle later, while op_set still holds. Nothing reads them sooner.
  logic mark_dirty_q;
  logic drop_valid_q;

  // SRAM controls
  logic data_enable_q;
  logic data_write_q;
  logic tag_enable_q;
  logic tag_write_q;
  logic [7:0] ram_addr_q;
  logic [63:0] data_rdata;
  logic [31:0] tag_rdata;

  // memory side
  logic writeback_valid_q;
  logic writeback_pending_q;
  logic [39:3] writeback_addr_q;
  logic [63:0] writeback_row_q;
  logic [27:0] writeback_line_q;
  logic meta_read_valid_q;
  logic [39:3] fetch_addr_q;

  logic meta_rsp_valid_q;
  logic [2:0] meta_rsp_code_q;
  logic meta_read_error_q;
  logic reserved_code_q;

  // block address fields: code nibble [3:0], set [11:4], tag [31:12], memory row [31:4]
  logic [7:0] op_set;
  logic [19:0] op_tag;
  logic [27:0] op_line;
  logic [3:0] op_nibble;
  logic set_valid;
  logic set_dirty;
  logic row_here;
  logic tag_match;
  logic [3:0] stored_code;
  logic fetch_blocked;
  logic flush_op;
  logic [63:0] beat_row;

  assign op_set = op_block_q[11:4];
  assign op_tag = op_block_q[31:12];
  assign op_line = op_block_q[31:4];
  assign op_nibble = op_block_q[3:0];
  assign set_valid = valid_q[op_set];
  assign set_dirty = dirty_q[op_set];
  assign row_here = row_set_q == op_set;
  assign tag_match = row_tag_q == op_tag;
  assign stored_code = row_data_q[4*op_nibble +: 4];
  assign fetch_blocked = writeback_pending_q && writeback_line_q == op_line;
  assign flush_op = op_q == OP_PROBE || op_q == OP_DRAIN;
  assign beat_row = meta_beat_data[64*fetch_addr_q[4:3] +: 64];

  // an update is done on a hit, or dropped when its row read fails
  assign apply_done = op_q == OP_UPDATE
                      && ((state_q == CHECK && set_valid && row_here && tag_match)
                          || (state_q == AWAIT && meta_beat_valid && meta_beat_error));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      op_q <= OP_UPDATE;
      lookup_pending_q <= 1'b0;
      clean_pending_q <= 1'b0;
      clean_done_q <= 1'b0;
      scan_q <= '0;
      dirty_seen_q <= 1'b0;
      valid_q <= '0;
      dirty_q <= '0;
      mark_dirty_q <= 1'b0;
      drop_valid_q <= 1'b0;
      data_enable_q <= 1'b0;
      data_write_q <= 1'b0;
      tag_enable_q <= 1'b0;
      tag_write_q <= 1'b0;
      writeback_valid_q <= 1'b0;
      writeback_pending_q <= 1'b0;
      meta_read_valid_q <= 1'b0;
      meta_rsp_valid_q <= 1'b0;
      meta_read_error_q <= 1'b0;
      reserved_code_q <= 1'b0;
    end else begin
      data_enable_q <= 1'b0;
      data_write_q <= 1'b0;
      tag_enable_q <= 1'b0;
      tag_write_q <= 1'b0;
      meta_rsp_valid_q <= 1'b0;
      meta_read_error_q <= 1'b0;
      reserved_code_q <= 1'b0;
      clean_done_q <= 1'b0;
      mark_dirty_q <= 1'b0;
      drop_valid_q <= 1'b0;

      // a dirty bit marked in this cycle shows in dirty_q one cycle later
      dirty_seen_q <= mark_dirty_q || |dirty_q;

      if (mark_dirty_q) begin
        dirty_q[op_set] <= 1'b1;
      end
      if (drop_valid_q) begin
        valid_q[op_set] <= 1'b0;
      end

      if (meta_req) begin
        lookup_pending_q <= 1'b1;
      end
      if (clean_req) begin
        clean_pending_q <= 1'b1;
      end
      if (writeback_taken) begin
        writeback_valid_q <= 1'b0;
      end
      if (writeback_done) begin
        writeback_pending_q <= 1'b0;
      end
      if (meta_read_taken) begin
        meta_read_valid_q <= 1'b0;
      end

      case (state_q)
        // lookups first, they hold up a fill, and drain flushes last
        IDLE: begin
          if (lookup_pending_q) begin
            op_q <= OP_LOOKUP;
            lookup_pending_q <= 1'b0;
            state_q <= CHECK;
          end else if (clean_pending_q) begin
            op_q <= OP_PROBE;
            clean_pending_q <= 1'b0;
            state_q <= CHECK;
          end else if (apply_valid) begin
            op_q <= OP_UPDATE;
            state_q <= CHECK;
          end else if (drain) begin
            scan_q <= scan_q + 8'd1;
            if (dirty_q[scan_q]) begin
              op_q <= OP_DRAIN;
              state_q <= CHECK;
            end
          end
        end

        // a drain flush writes back whatever row its set holds, a probe only the probed block's row
        CHECK: begin
          if (flush_op && !(set_valid && set_dirty)) begin
            state_q <= op_q == OP_PROBE ? SETTLE : IDLE;
          end else if (!set_valid) begin
            state_q <= FETCH;
          end else if (!row_here) begin
            data_enable_q <= 1'b1;
            tag_enable_q <= 1'b1;
            state_q <= READ;
          end else if (flush_op) begin
            state_q <= op_q == OP_DRAIN || tag_match ? EVICT : SETTLE;
          end else if (tag_match) begin
            if (op_q == OP_LOOKUP) begin
              meta_rsp_valid_q <= 1'b1;
              reserved_code_q <= stored_code > 4'd4;
            end else begin
              mark_dirty_q <= 1'b1;
              data_enable_q <= 1'b1;
              data_write_q <= 1'b1;
            end
            state_q <= IDLE;
          end else if (set_dirty) begin
            state_q <= EVICT;
          end else begin
            drop_valid_q <= 1'b1;
            state_q <= FETCH;
          end
        end

        READ: begin
          state_q <= CAPTURE;
        end

        CAPTURE: begin
          state_q <= CHECK;
        end

        // one write-back outstanding at a time, and a flushed row stays valid. A row leaves only once every code
        // applied to the cache has its sectors answered, so memory never takes a code ahead of its sectors.
        EVICT: begin
          if (!writeback_pending_q && !applied_open) begin
            writeback_valid_q <= 1'b1;
            writeback_pending_q <= 1'b1;
            dirty_q[op_set] <= 1'b0;
            if (op_q == OP_PROBE) begin
              state_q <= SETTLE;
            end else if (op_q == OP_DRAIN) begin
              state_q <= IDLE;
            end else begin
              valid_q[op_set] <= 1'b0;
              state_q <= FETCH;
            end
          end
        end

        // never read a row whose write-back has not been answered
        FETCH: begin
          if (!fetch_blocked) begin
            meta_read_valid_q <= 1'b1;
            state_q <= AWAIT;
          end
        end

        // a failed read leaves the set invalid
        AWAIT: begin
          if (meta_beat_valid) begin
            if (meta_beat_error) begin
              meta_read_error_q <= 1'b1;
              meta_rsp_valid_q <= op_q == OP_LOOKUP;
              state_q <= IDLE;
            end else begin
              valid_q[op_set] <= 1'b1;
              data_enable_q <= 1'b1;
              data_write_q <= 1'b1;
              tag_enable_q <= 1'b1;
              tag_write_q <= 1'b1;
              state_q <= CHECK;
            end
          end
        end

        // the probe is answered once no write-back of its row is unanswered
        SETTLE: begin
          if (!fetch_blocked) begin
            clean_done_q <= 1'b1;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // operation, row and request fields
  always_ff @(posedge clk) begin
    if (meta_req) begin
      lookup_block_q <= meta_req_block;
    end
    if (clean_req) begin
      clean_block_q <= clean_block;
    end

    case (state_q)
      IDLE: begin
        if (lookup_pending_q) begin
          op_block_q <= lookup_block_q;
        end else if (clean_pending_q) begin
          op_block_q <= clean_block_q;
        end else if (apply_valid) begin
          op_block_q <= apply_block;
          op_code_q <= apply_code;
        end else if (drain) begin
          op_block_q <= {20'd0, scan_q, 4'd0};
        end
      end

      CHECK: begin
        if (set_valid && !row_here) begin
          ram_addr_q <= op_set;
        end
        if (set_valid && row_here && tag_match) begin
          if (op_q == OP_LOOKUP) begin
            meta_rsp_code_q <= stored_code > 4'd4 ? cwa_pkg::CODE_RAW : stored_code[2:0];
          end else if (op_q == OP_UPDATE) begin
            // masked write of the whole row, because a part-select write at a variable index
            // comes out of synthesis as a select below bit 0, which some simulators misread
            row_data_q <= (row_data_q & ~(64'hf << 4*op_nibble)) | ({61'd0, op_code_q} << 4*op_nibble);
            ram_addr_q <= op_set;
          end
        end
      end

      CAPTURE: begin
        row_set_q <= op_set;
        row_tag_q <= tag_rdata[19:0];
        row_data_q <= data_rdata;
      end

      EVICT: begin
        if (!writeback_pending_q && !applied_open) begin
          writeback_addr_q <= meta_base + {9'd0, row_tag_q, row_set_q};
          writeback_row_q <= row_data_q;
          writeback_line_q <= {row_tag_q, row_set_q};
        end
      end

      FETCH: begin
        if (!fetch_blocked) begin
          fetch_addr_q <= meta_base + {9'd0, op_line};
        end
      end

      AWAIT: begin
        if (meta_beat_valid) begin
          if (meta_beat_error) begin
            meta_rsp_code_q <= cwa_pkg::CODE_RAW;
          end else begin
            row_set_q <= op_set;
            row_tag_q <= op_tag;
            row_data_q <= beat_row;
            ram_addr_q <= op_set;
          end
        end
      end

      default: ;
    endcase
  end

  cwa_ram256x64 u_data_ram (
    .clk(clk),
    .test_enable(scan_en),
    .enable(data_enable_q),
    .write(data_write_q),
    .addr(ram_addr_q),
    .wdata(row_data_q),
    .rdata(data_rdata)
  );

  // tags are 20 bits, the upper 12 bits of a row are written as zero and never read
  cwa_ram256x32 u_tag_ram (
    .clk(clk),
    .test_enable(scan_en),
    .enable(tag_enable_q),
    .write(tag_write_q),
    .addr(ram_addr_q),
    .wdata({12'd0, row_tag_q}),
    .rdata(tag_rdata)
  );

  logic unused;
  assign unused = ^tag_rdata[31:20];

  assign meta_rsp_valid = meta_rsp_valid_q;
  assign meta_rsp_code = meta_rsp_code_q;
  assign writeback_valid = writeback_valid_q;
  assign writeback_addr = writeback_addr_q;
  assign writeback_row = writeback_row_q;
  assign meta_read_valid = meta_read_valid_q;
  assign meta_read_addr = fetch_addr_q[39:5];
  assign meta_read_error = meta_read_error_q;
  assign reserved_code = reserved_code_q;
  assign clean_done = clean_done_q;

  // software sees drain all complete only once every dirty row has been written back and answered
  assign busy = state_q != IDLE || lookup_pending_q || clean_pending_q || writeback_pending_q || (drain && dirty_seen_q);

  // the checks wait for a first reset, as simulation may start from random state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a tag is only written with its row
  tag_with_row: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) tag_write_q |-> data_write_q);
  op_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (mark_dirty_q || drop_valid_q) |-> $stable(op_block_q));
  one_lookup: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(meta_req && lookup_pending_q));
  one_clean: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(clean_req && clean_pending_q));
  dirty_is_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (dirty_q & ~valid_q) == '0);
  flush_never_reads: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) state_q == FETCH |-> !flush_op);
  evict_after_apply: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) apply_done |=> state_q != EVICT);
  beat_awaited: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) meta_beat_valid |-> state_q == AWAIT);

endmodule
