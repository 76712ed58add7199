module cwa_codec_packer
  import cwa_pkg::*;
#(
  parameter int BLOCK_BUFFERS = 2,
  parameter int BUFFER_BITS = 1
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          full_push,
  input  logic [BUFFER_BITS-1:0]                        full_push_buffer,
  input  logic [BLOCK_BUFFERS-1:0]                      buffer_ready,
  input  logic                                          decide_valid,
  input  logic [BUFFER_BITS-1:0]                        decide_buffer,
  input  logic                                          decide_full,
  input  logic [2:0]                                    decide_code,
  input  logic [BLOCK_BUFFERS-1:0][4*LINE_BITS-1:0]     buffer_data,
  input  logic [BLOCK_BUFFERS-1:0][BLOCK_ADDR_BITS-1:0] buffer_block,
  input  logic [BLOCK_BUFFERS-1:0][1:0]                 buffer_bank,
  input  logic [BLOCK_BUFFERS-1:0][ENTRY_BITS-1:0]      buffer_entry,
  output logic                                          release_valid,
  output logic [BUFFER_BITS-1:0]                        release_buffer,
  output logic                                          wsec_valid,
  output logic                                          wsec_first,
  output logic                                          wsec_last,
  output logic [BLOCK_ADDR_BITS-1:0]                    wsec_block,
  output logic [2:0]                                    wsec_len,
  output logic [SECTOR_BITS-1:0]                        wsec_data,
  input  logic                                          wsec_credit,
  output logic                                          meta_upd_valid,
  output logic [BLOCK_ADDR_BITS-1:0]                    meta_upd_block,
  output logic [2:0]                                    meta_upd_code,
  output logic [1:0]                                    meta_upd_bank,
  output logic [ENTRY_BITS-1:0]                         meta_upd_entry,
  output logic                                          meta_upd_write,
  input  logic                                          meta_upd_credit
);

  localparam logic [3:0] WSEC_CREDITS = 4'd8;
  localparam logic [4:0] META_CREDITS = 5'd16;

  logic                       head_valid;
  logic [BUFFER_BITS-1:0]     head_buffer;
  logic                       head_coded;
  logic [2:0]                 head_code;
  logic [BLOCK_BUFFERS-1:0]   decided_q;
  logic [BLOCK_BUFFERS-1:0][2:0] code_q;
  logic                       decide_taken;
  logic                       late_code;
  logic [2:0]                 arrival_code;
  logic [3:0]                 arrival_sectors;
  logic [4*LINE_BITS-1:0]     pack_stream;

  logic [4*LINE_BITS-1:0]     pack_data_q;
  logic                       pack_valid_q;
  logic [BUFFER_BITS-1:0]     pack_source_q;
  logic                       pack_coded_q;
  logic [3:0]                 pack_left_q;
  logic [2:0]                 pack_index_q;
  logic                       pack_first_q;
  logic [2:0]                 pack_code_q;
  logic [2:0]                 pack_len_q;
  logic [BLOCK_ADDR_BITS-1:0] pack_block_q;
  logic [1:0]                 pack_bank_q;
  logic [ENTRY_BITS-1:0]      pack_entry_q;

  logic                       wsec_credit_q;
  logic                       meta_upd_credit_q;
  logic [3:0]                 wsec_credits_q;
  logic [4:0]                 meta_credits_q;

  logic                       beat;
  logic                       update_only;
  logic                       update;
  logic                       finish;
  logic                       load;

  // full blocks in arrival order
  cwa_codec_queue #(
    .DEPTH(BLOCK_BUFFERS),
    .WIDTH(BUFFER_BITS)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(full_push),
    .push_data(full_push_buffer),
    .pop(load),
    .head_valid(head_valid),
    .head_data(head_buffer)
  );

  // codes wait by buffer until their block moves on, and a code decided in the
  // cycle of the move goes straight along
  assign decide_taken = decide_valid && decide_full;
  assign head_coded = decided_q[head_buffer] || (decide_taken && decide_buffer == head_buffer);
  assign head_code = decided_q[head_buffer] ? code_q[head_buffer] : decide_code;
  assign late_code = pack_valid_q && !pack_coded_q && decide_taken && decide_buffer == pack_source_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_q <= '0;
      code_q <= '0;
    end else begin
      if (decide_taken && !late_code) begin
        decided_q[decide_buffer] <= 1'b1;
        code_q[decide_buffer] <= decide_code;
      end
      if (load) begin
        decided_q[head_buffer] <= 1'b0;
      end
    end
  end

  assign arrival_code = load ? head_code : decide_code;

  cwa_codec_sectors u_sectors (
    .code(arrival_code),
    .sectors(arrival_sectors)
  );

  // beats and updates
  assign beat = pack_valid_q && pack_coded_q && pack_left_q != 4'd0 && wsec_credits_q != 4'd0
             && (!pack_first_q || meta_credits_q != 5'd0);
  assign update_only = pack_valid_q && pack_coded_q && pack_left_q == 4'd0 && meta_credits_q != 5'd0;
  assign update = (beat && pack_first_q) || update_only;
  assign finish = (beat && pack_left_q == 4'd1) || update_only;
  assign load = head_valid && buffer_ready[head_buffer] && (!pack_valid_q || finish);

  assign release_valid = load;
  assign release_buffer = head_buffer;

  // block register, loaded as the last beat of the previous block leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_data_q <= '0;
      pack_valid_q <= 1'b0;
      pack_source_q <= '0;
      pack_coded_q <= 1'b0;
      pack_left_q <= '0;
      pack_index_q <= '0;
      pack_first_q <= 1'b0;
      pack_code_q <= '0;
      pack_len_q <= '0;
      pack_block_q <= '0;
      pack_bank_q <= '0;
      pack_entry_q <= '0;
    end else if (load) begin
      pack_data_q <= buffer_data[head_buffer];
      pack_valid_q <= 1'b1;
      pack_source_q <= head_buffer;
      pack_coded_q <= head_coded;
      pack_left_q <= arrival_sectors;
      pack_index_q <= '0;
      pack_first_q <= 1'b1;
      pack_code_q <= head_code;
      pack_len_q <= 3'(arrival_sectors - 4'd1);
      pack_block_q <= buffer_block[head_buffer];
      pack_bank_q <= buffer_bank[head_buffer];
      pack_entry_q <= buffer_entry[head_buffer];
    end else if (late_code) begin
      pack_coded_q <= 1'b1;
      pack_left_q <= arrival_sectors;
      pack_code_q <= decide_code;
      pack_len_q <= 3'(arrival_sectors - 4'd1);
    end else if (finish) begin
      pack_valid_q <= 1'b0;
      pack_coded_q <= 1'b0;
      pack_left_q <= '0;
    end else if (beat) begin
      pack_left_q <= pack_left_q - 4'd1;
      pack_index_q <= pack_index_q + 3'd1;
      pack_first_q <= 1'b0;
    end
  end

  // sectors of the block in its code
  cwa_codec_stream u_stream (
    .words(pack_data_q),
    .raw(pack_code_q == CODE_RAW),
    .constant(pack_code_q == CODE_CONST),
    .delta8(pack_code_q == CODE_DELTA8),
    .delta16(pack_code_q == CODE_DELTA16),
    .stream(pack_stream)
  );

  // sector write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wsec_valid <= 1'b0;
      wsec_first <= 1'b0;
      wsec_last <= 1'b0;
      wsec_block <= '0;
      wsec_len <= '0;
      wsec_data <= '0;
    end else begin
      wsec_valid <= beat;
      if (beat) begin
        wsec_first <= pack_first_q;
        wsec_last <= pack_left_q == 4'd1;
        wsec_block <= pack_block_q;
        wsec_len <= pack_len_q;
        wsec_data <= pack_stream[pack_index_q*SECTOR_BITS +: SECTOR_BITS];
      end
    end
  end

  // code update port, with the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_upd_valid <= 1'b0;
      meta_upd_block <= '0;
      meta_upd_code <= '0;
      meta_upd_bank <= '0;
      meta_upd_entry <= '0;
      meta_upd_write <= 1'b0;
    end else begin
      meta_upd_valid <= update;
      if (update) begin
        meta_upd_block <= pack_block_q;
        meta_upd_code <= pack_code_q;
        meta_upd_bank <= pack_bank_q;
        meta_upd_entry <= pack_entry_q;
        meta_upd_write <= pack_code_q != CODE_ZERO;
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wsec_credit_q <= 1'b0;
      meta_upd_credit_q <= 1'b0;
      wsec_credits_q <= WSEC_CREDITS;
      meta_credits_q <= META_CREDITS;
    end else begin
      wsec_credit_q <= wsec_credit;
      meta_upd_credit_q <= meta_upd_credit;
      wsec_credits_q <= wsec_credits_q - 4'(beat) + 4'(wsec_credit_q);
      meta_credits_q <= meta_credits_q - 5'(update) + 5'(meta_upd_credit_q);
    end
  end

  // the checks wait for a first reset, as simulation may start from random state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_code_per_buffer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    decide_taken && !late_code |-> !decided_q[decide_buffer]);
  wsec_credit_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    wsec_credit_q |-> (wsec_credits_q != WSEC_CREDITS || beat));
  meta_credit_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    meta_upd_credit_q |-> (meta_credits_q != META_CREDITS || update));

endmodule
