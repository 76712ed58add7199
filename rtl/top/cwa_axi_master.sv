module cwa_axi_master (
  input  logic clk,
  input  logic rst_n,

  input  logic wsec_valid,
  input  logic wsec_first,
  input  logic wsec_last,
  input  logic [31:0] wsec_block,
  input  logic [2:0] wsec_len,
  input  logic [255:0] wsec_data,
  output logic wsec_credit,

  input  logic rsec_req,
  input  logic [31:0] rsec_block,
  input  logic [2:0] rsec_len,
  output logic rsec_valid,
  output logic [255:0] rsec_data,
  output logic rsec_last,

  input  logic writeback_valid,
  input  logic [39:3] writeback_addr,
  input  logic [63:0] writeback_row,
  output logic writeback_taken,
  output logic writeback_done,

  input  logic meta_read_valid,
  input  logic [39:5] meta_read_addr,
  output logic meta_read_taken,
  output logic meta_beat_valid,
  output logic meta_beat_error,

  output logic sector_done,
  output logic sector_write_error,
  output logic meta_write_error,
  output logic fill_read_error,
  output logic busy,

  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [3:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [3:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [3:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast
);

  logic head_valid;
  logic head_first;
  logic head_last;
  logic [31:0] head_block;
  logic [2:0] head_len;
  logic [255:0] head_data;
  logic pop;

  cwa_write_buffer u_write_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(wsec_valid),
    .in_first(wsec_first),
    .in_last(wsec_last),
    .in_block(wsec_block),
    .in_len(wsec_len),
    .in_data(wsec_data),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_last(head_last),
    .head_block(head_block),
    .head_len(head_len),
    .head_data(head_data),
    .pop(pop),
    .credit(wsec_credit)
  );

  // burst order on W
  logic in_burst_q;
  logic w_space;
  logic aw_space;
  logic writeback_select;
  logic start_writeback;
  logic start_sector;
  logic continue_sector;
  logic w_push;
  logic aw_push;

  // a burst starts only with room on both W and AW, which keeps AW in W order
  assign writeback_select = !in_burst_q && writeback_valid;
  assign start_writeback = writeback_select && w_space && aw_space;
  assign start_sector = !in_burst_q && !writeback_valid && head_valid && w_space && aw_space;
  assign continue_sector = in_burst_q && head_valid && w_space;
  assign w_push = start_writeback || start_sector || continue_sector;
  assign aw_push = start_writeback || start_sector;
  assign pop = start_sector || continue_sector;
  assign writeback_taken = start_writeback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst_q <= 1'b0;
    end else if (pop) begin
      in_burst_q <= !head_last;
    end
  end

  // upstream sees only registered space flags, so no ready pin reaches the write buffer, the metadata cache or
  // another channel. W needs a beat every cycle, so wready still selects the W port register's next value. AW and
  // AR load a request only into an empty port register, which leaves an idle cycle after each handshake and keeps
  // awready and arready on their valid flops alone.

  // W skid
  logic [255:0] w_push_data;
  logic [3:0] w_push_lanes;
  logic w_push_last;
  logic w_skid_valid_q;
  logic [255:0] w_skid_data_q;
  logic [3:0] w_skid_lanes_q;
  logic w_skid_last_q;
  logic [255:0] w_next_data;
  logic [3:0] w_next_lanes;
  logic w_next_last;

  assign w_push_data = writeback_select ? {4{writeback_row}} : head_data;
  assign w_push_lanes = writeback_select ? 4'b0001 << writeback_addr[4:3] : 4'b1111;
  assign w_push_last = writeback_select || head_last;
  assign w_space = !w_skid_valid_q;

  always_ff @(posedge clk) begin
    if (w_push) begin
      w_skid_data_q <= w_push_data;
      w_skid_lanes_q <= w_push_lanes;
      w_skid_last_q <= w_push_last;
    end
  end

  assign w_next_data = w_skid_valid_q ? w_skid_data_q : w_push_data;
  assign w_next_lanes = w_skid_valid_q ? w_skid_lanes_q : w_push_lanes;
  assign w_next_last = w_skid_valid_q ? w_skid_last_q : w_push_last;

  // W port register
  logic w_valid_q;
  logic [255:0] w_data_q;
  logic [3:0] w_lanes_q;
  logic w_last_q;
  logic w_hold;

  assign w_hold = w_valid_q && !m_axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
      w_skid_valid_q <= 1'b0;
    end else begin
      w_valid_q <= w_hold || w_skid_valid_q || w_push;
      w_skid_valid_q <= w_hold && (w_skid_valid_q || w_push);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_data_q <= '0;
      w_lanes_q <= '0;
      w_last_q <= 1'b0;
    end else if (!w_hold) begin
      w_data_q <= w_next_data;
      w_lanes_q <= w_next_lanes;
      w_last_q <= w_next_last;
    end
  end

  // AW queue, two entries so that W can run two bursts ahead
  logic aw_push_meta;
  logic [39:5] aw_push_addr;
  logic [2:0] aw_push_len;
  logic aw_skid_valid_q;
  logic aw_skid_meta_q;
  logic [39:5] aw_skid_addr_q;
  logic [2:0] aw_skid_len_q;
  logic aw_valid_q;
  logic aw_meta_q;
  logic [39:5] aw_addr_q;
  logic [2:0] aw_len_q;

  assign aw_push_meta = writeback_select;
  assign aw_push_addr = writeback_select ? writeback_addr[39:5] : {head_block, 3'b000};
  assign aw_push_len = writeback_select ? 3'd0 : head_len;
  assign aw_space = !aw_skid_valid_q || !aw_valid_q;

  always_ff @(posedge clk) begin
    if (aw_push) begin
      aw_skid_meta_q <= aw_push_meta;
      aw_skid_addr_q <= aw_push_addr;
      aw_skid_len_q <= aw_push_len;
    end
  end

  // the port register loads only while empty, so after a handshake it stays empty for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_skid_valid_q <= 1'b0;
    end else if (aw_valid_q) begin
      aw_valid_q <= !m_axi_awready;
      aw_skid_valid_q <= aw_skid_valid_q || aw_push;
    end else begin
      aw_valid_q <= aw_skid_valid_q || aw_push;
      aw_skid_valid_q <= aw_skid_valid_q && aw_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_meta_q <= 1'b0;
      aw_addr_q <= '0;
      aw_len_q <= '0;
    end else if (!aw_valid_q && aw_skid_valid_q) begin
      aw_meta_q <= aw_skid_meta_q;
      aw_addr_q <= aw_skid_addr_q;
      aw_len_q <= aw_skid_len_q;
    end else if (!aw_valid_q && aw_push) begin
      aw_meta_q <= aw_push_meta;
      aw_addr_q <= aw_push_addr;
      aw_len_q <= aw_push_len;
    end
  end

  // fill read request
  logic fill_pending_q;
  logic [31:0] fill_block_q;
  logic [2:0] fill_len_q;
  logic ar_valid_q;
  logic ar_meta_q;
  logic [39:5] ar_addr_q;
  logic [2:0] ar_len_q;
  logic fill_taken;
  logic ar_push;

  // metadata reads first
  assign meta_read_taken = !ar_valid_q && meta_read_valid;
  assign fill_taken = !ar_valid_q && !meta_read_valid && fill_pending_q;
  assign ar_push = meta_read_taken || fill_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending_q <= 1'b0;
    end else if (rsec_req) begin
      fill_pending_q <= 1'b1;
    end else if (fill_taken) begin
      fill_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rsec_req) begin
      fill_block_q <= rsec_block;
      fill_len_q <= rsec_len;
    end
  end

  // AR port register, loaded only while empty like AW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
    end else if (ar_valid_q) begin
      ar_valid_q <= !m_axi_arready;
    end else begin
      ar_valid_q <= ar_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_meta_q <= 1'b0;
      ar_addr_q <= '0;
      ar_len_q <= '0;
    end else if (meta_read_taken) begin
      ar_meta_q <= 1'b1;
      ar_addr_q <= meta_read_addr;
      ar_len_q <= 3'd0;
    end else if (fill_taken) begin
      ar_meta_q <= 1'b0;
      ar_addr_q <= {fill_block_q, 3'b000};
      ar_len_q <= fill_len_q;
    end
  end

  // B and R port registers, always ready out of reset
  logic bready_q;
  logic rready_q;
  logic b_fire;
  logic r_fire;
  logic b_sector_q;
  logic b_meta_q;
  logic b_error_q;
  logic r_fill_q;
  logic r_meta_q;
  logic r_error_q;
  logic r_last_q;
  logic [255:0] r_data_q;

  // taken on the ready flops: the reset that gates the ready ports is no term of r_data_q, which it does not clear
  assign b_fire = m_axi_bvalid && bready_q;
  assign r_fire = m_axi_rvalid && rready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      rready_q <= 1'b0;
      b_sector_q <= 1'b0;
      b_meta_q <= 1'b0;
      r_fill_q <= 1'b0;
      r_meta_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      rready_q <= 1'b1;
      b_sector_q <= b_fire && m_axi_bid == cwa_pkg::ID_SECTOR_WRITE;
      b_meta_q <= b_fire && m_axi_bid == cwa_pkg::ID_META_WRITE;
      r_fill_q <= r_fire && m_axi_rid == cwa_pkg::ID_FILL_READ;
      r_meta_q <= r_fire && m_axi_rid == cwa_pkg::ID_META_READ;
    end
  end

  // response fields
  always_ff @(posedge clk) begin
    b_error_q <= m_axi_bresp != 2'b00;
    r_error_q <= m_axi_rresp != 2'b00;
    r_last_q <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (r_fire) begin
      r_data_q <= m_axi_rdata;
    end
  end

  // responses
  assign sector_done = b_sector_q;
  assign writeback_done = b_meta_q;
  assign sector_write_error = b_sector_q && b_error_q;
  assign meta_write_error = b_meta_q && b_error_q;
  assign rsec_valid = r_fill_q;
  assign rsec_data = r_data_q;
  assign rsec_last = r_last_q;
  assign fill_read_error = r_fill_q && r_error_q;
  assign meta_beat_valid = r_meta_q;
  assign meta_beat_error = r_error_q;

  // the W skid is only full behind a full port register
  assign busy = head_valid || in_burst_q || w_valid_q || aw_valid_q || aw_skid_valid_q || ar_valid_q || fill_pending_q;

  // ports, valids and readies fall with the asynchronously asserted reset
  assign m_axi_awvalid = aw_valid_q && rst_n;
  assign m_axi_awid = aw_meta_q ? cwa_pkg::ID_META_WRITE : cwa_pkg::ID_SECTOR_WRITE;
  assign m_axi_awaddr = {aw_addr_q, 5'b00000};
  assign m_axi_awlen = {5'b00000, aw_len_q};
  assign m_axi_wvalid = w_valid_q && rst_n;
  assign m_axi_wdata = w_data_q;
  assign m_axi_wlast = w_last_q;
  assign m_axi_bready = bready_q && rst_n;
  assign m_axi_arvalid = ar_valid_q && rst_n;
  assign m_axi_arid = ar_meta_q ? cwa_pkg::ID_META_READ : cwa_pkg::ID_FILL_READ;
  assign m_axi_araddr = {ar_addr_q, 5'b00000};
  assign m_axi_arlen = {5'b00000, ar_len_q};
  assign m_axi_rready = rready_q && rst_n;

  for (genvar lane = 0; lane < 4; lane++) begin : g_strobe
    assign m_axi_wstrb[8*lane +: 8] = {8{w_lanes_q[lane]}};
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

  // the codec guarantees these
  one_fill_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(rsec_req && fill_pending_q));
  burst_starts_on_first: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) start_sector |-> head_first);
  burst_continues: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) continue_sector |-> !head_first);

  // a request held back stays on the bus unchanged
  w_skid_behind_port: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) w_skid_valid_q |-> w_valid_q);
  w_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) w_hold |=> w_valid_q && $stable({w_data_q, w_lanes_q, w_last_q}));
  aw_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) aw_valid_q && !m_axi_awready |=> aw_valid_q && $stable({aw_meta_q, aw_addr_q, aw_len_q}));
  ar_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) ar_valid_q && !m_axi_arready |=> ar_valid_q && $stable({ar_meta_q, ar_addr_q, ar_len_q}));

endmodule
