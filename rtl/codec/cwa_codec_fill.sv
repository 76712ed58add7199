module cwa_codec_fill
  import cwa_pkg::*;
#(
  parameter int BLOCK_BUFFERS = 2,
  parameter int BUFFER_BITS = 1
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          fill_push,
  input  logic [BUFFER_BITS-1:0]                        fill_push_buffer,
  input  logic [BLOCK_BUFFERS-1:0][BLOCK_ADDR_BITS-1:0] buffer_block,
  input  logic [BLOCK_BUFFERS-1:0][1:0]                 buffer_bank,
  input  logic [BLOCK_BUFFERS-1:0][ENTRY_BITS-1:0]      buffer_entry,
  input  logic [BLOCK_BUFFERS-1:0][4*LINE_BYTES-1:0]    buffer_mask,
  output logic                                          done_valid,
  output logic [BUFFER_BITS-1:0]                        done_buffer,
  output logic                                          meta_req,
  output logic [BLOCK_ADDR_BITS-1:0]                    meta_req_block,
  input  logic                                          meta_rsp_valid,
  input  logic [2:0]                                    meta_rsp_code,
  output logic                                          rsec_req,
  output logic [BLOCK_ADDR_BITS-1:0]                    rsec_block,
  output logic [2:0]                                    rsec_len,
  input  logic                                          rsec_valid,
  input  logic [SECTOR_BITS-1:0]                        rsec_data,
  input  logic                                          rsec_last,
  output logic                                          fill_valid,
  output logic [1:0]                                    fill_bank,
  output logic [ENTRY_BITS-1:0]                         fill_entry,
  output logic [1:0]                                    fill_line,
  output logic [LINE_BITS-1:0]                          fill_data,
  output logic [LINE_BYTES-1:0]                         fill_mask
);

  typedef enum logic [1:0] {
    IDLE,
    LOOKUP,
    LINES
  } state_t;

  logic                      meta_rsp_valid_q;
  logic [2:0]                meta_rsp_code_q;
  logic                      rsec_valid_q;
  logic [SECTOR_BITS-1:0]    rsec_data_q;
  logic                      rsec_last_q;

  logic                      head_valid;
  logic [BUFFER_BITS-1:0]    head_buffer;
  logic                      start;

  state_t                    state_q;
  logic [BUFFER_BITS-1:0]    buffer_q;
  logic [2:0]                code_q;
  logic [3:0]                expected_q;
  logic [3:0]                received_q;
  logic [1:0]                line_q;
  logic [2*SECTOR_BITS-1:0]  window_q;
  logic [31:0]               base_q;

  logic [2:0]                response_code;
  logic [3:0]                response_sectors;
  logic                      ready;
  logic                      select;
  logic                      offset280;
  logic                      offset152;
  logic                      add_base;
  logic [15:0][31:0]         value;

  // partial blocks in arrival order
  cwa_codec_queue #(
    .DEPTH(BLOCK_BUFFERS),
    .WIDTH(BUFFER_BITS)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(fill_push),
    .push_data(fill_push_buffer),
    .pop(start),
    .head_valid(head_valid),
    .head_data(head_buffer)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_rsp_valid_q <= 1'b0;
      meta_rsp_code_q <= '0;
      rsec_valid_q <= 1'b0;
      rsec_data_q <= '0;
      rsec_last_q <= 1'b0;
    end else begin
      meta_rsp_valid_q <= meta_rsp_valid;
      meta_rsp_code_q <= meta_rsp_code;
      rsec_valid_q <= rsec_valid;
      rsec_data_q <= rsec_data;
      rsec_last_q <= rsec_last;
    end
  end

  // reserved codes never arrive, and are decoded as raw
  assign response_code = (meta_rsp_code_q > CODE_DELTA16) ? CODE_RAW : meta_rsp_code_q;

  cwa_codec_sectors u_sectors (
    .code(response_code),
    .sectors(response_sectors)
  );

  assign start = state_q == IDLE && head_valid;

  // lookup and read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      buffer_q <= '0;
      code_q <= '0;
      expected_q <= '0;
      line_q <= '0;
      meta_req <= 1'b0;
      meta_req_block <= '0;
      rsec_req <= 1'b0;
      rsec_block <= '0;
      rsec_len <= '0;
    end else begin
      meta_req <= start;
      rsec_req <= 1'b0;
      case (state_q)
        IDLE: begin
          if (head_valid) begin
            state_q <= LOOKUP;
            buffer_q <= head_buffer;
            meta_req_block <= buffer_block[head_buffer];
          end
        end
        LOOKUP: begin
          if (meta_rsp_valid_q) begin
            state_q <= LINES;
            code_q <= response_code;
            expected_q <= response_sectors;
            line_q <= '0;
            rsec_req <= response_sectors != 4'd0;
            rsec_block <= buffer_block[buffer_q];
            rsec_len <= 3'(response_sectors - 4'd1);
          end
        end
        default: begin
          if (select) begin
            line_q <= line_q + 2'd1;
            if (line_q == 2'd3) begin
              state_q <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // sector window: the newest sector in the upper half, the one before it below
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_q <= '0;
      window_q <= '0;
      base_q <= '0;
    end else if (state_q == LOOKUP) begin
      received_q <= '0;
    end else if (rsec_valid_q) begin
      received_q <= received_q + 4'd1;
      window_q <= {rsec_data_q, window_q[2*SECTOR_BITS-1:SECTOR_BITS]};
      if (received_q == 4'd0) begin
        base_q <= rsec_data_q[31:0];
      end
    end
  end

  // a line is decoded once the sectors holding it are in the window
  always_comb begin
    case (code_q)
      CODE_ZERO: ready = 1'b1;
      CODE_CONST: ready = received_q != 4'd0;
      CODE_DELTA8: ready = received_q >= ((line_q == 2'd0) ? 4'd1 : (line_q == 2'd3) ? 4'd3 : 4'd2);
      CODE_DELTA16: ready = received_q >= 4'(line_q) + 4'd2;
      default: ready = received_q >= {1'b0, line_q, 1'b0} + 4'd2;
    endcase
  end

  assign select = state_q == LINES && ready;

  // fixed field positions in the window, per code
  assign offset280 = line_q == 2'd0 || (line_q == 2'd2 && received_q == 4'd2);
  assign offset152 = line_q == 2'd1 || line_q == 2'd3;
  assign add_base = code_q == CODE_CONST || code_q == CODE_DELTA8 || code_q == CODE_DELTA16;

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      case (code_q)
        CODE_DELTA8: begin
          if (offset280) begin
            value[word] = 32'(signed'(window_q[280 + 8*word +: 8]));
          end else if (offset152) begin
            value[word] = 32'(signed'(window_q[152 + 8*word +: 8]));
          end else begin
            value[word] = 32'(signed'(window_q[24 + 8*word +: 8]));
          end
        end
        CODE_DELTA16: value[word] = 32'(signed'(window_q[16 + 16*word +: 16]));
        CODE_RAW: value[word] = window_q[32*word +: 32];
        default: value[word] = '0;
      endcase
    end
    // word 0 of the block is the base itself
    if (line_q == 2'd0 && (code_q == CODE_DELTA8 || code_q == CODE_DELTA16)) begin
      value[0] = '0;
    end
  end

  assign done_valid = select && line_q == 2'd3;
  assign done_buffer = buffer_q;

  // fill port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_bank <= '0;
      fill_entry <= '0;
      fill_line <= '0;
      fill_data <= '0;
      fill_mask <= '0;
    end else begin
      fill_valid <= select;
      if (select) begin
        fill_bank <= buffer_bank[buffer_q];
        fill_entry <= buffer_entry[buffer_q];
        fill_line <= line_q;
        fill_mask <= ~buffer_mask[buffer_q][line_q*LINE_BYTES +: LINE_BYTES];
        for (int word = 0; word < 16; word++) begin
          fill_data[32*word +: 32] <= value[word] + (add_base ? base_q : 32'd0);
        end
      end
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

  response_expected: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    meta_rsp_valid_q |-> state_q == LOOKUP);
  response_code_known: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    meta_rsp_valid_q |-> meta_rsp_code_q <= CODE_DELTA16);
  sector_expected: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rsec_valid_q |-> (state_q == LINES && received_q < expected_q));
  sector_last_marked: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rsec_valid_q |-> (rsec_last_q == (received_q + 4'd1 == expected_q)));

endmodule
