module cwa_top (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic [39:0]  cw_addr,
  input  logic [511:0] cw_data,
  input  logic [63:0]  cw_strb,

  input  logic         cr_valid,
  output logic         cr_ready,
  input  logic [39:0]  cr_addr,

  output logic         fwd_valid,
  output logic         fwd_hit,
  output logic [511:0] fwd_data,
  output logic [63:0]  fwd_mask,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         ahb_sel,
  input  logic [31:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [81:0]  scan_in,
  output logic [81:0]  scan_out
);

  logic         core_rst_n;
  logic [3:0]   bank_rst_n;
  logic         codec_rst_n;

  // configuration and events
  logic         cfg_enable;
  logic         cfg_drain;
  logic [4:0]   cfg_threshold;
  logic [15:0]  cfg_timeout;
  logic         evt_write;
  logic         evt_fill;
  logic         evt_probe;
  logic         front_busy;
  logic         input_busy;
  logic         steer_busy;
  logic [2:0]   steer_history;

  // write and probe issue
  logic [3:0]   issue_stop;
  logic [3:0]   issue_valid;
  logic         issue_probe;
  logic [29:0]  issue_block;
  logic [1:0]   issue_line;
  logic [511:0] issue_data;
  logic [63:0]  issue_strb;
  logic [1:0]   pair_waiting;

  // steer registers, one per bank pair
  logic [3:0]   bank_in_valid;
  logic [3:0]   bank_in_probe;
  logic [1:0]   pair_in_valid [2];
  logic         pair_in_probe [2];
  logic [29:0]  pair_in_block [2];
  logic [1:0]   pair_in_line [2];
  logic [511:0] pair_in_data [2];
  logic [63:0]  pair_in_strb [2];

  // bank outputs
  logic [3:0]   bank_in_stop;
  logic [3:0]   bank_ev_req;
  logic [3:0]   bank_ev_grant;
  logic [3:0]   bank_ev_valid;
  logic [3:0]   bank_ev_entry [4];
  logic [1:0]   bank_ev_line [4];
  logic [29:0]  bank_ev_block [4];
  logic [511:0] bank_ev_data [4];
  logic [63:0]  bank_ev_mask [4];
  logic [3:0]   bank_fwd_valid;
  logic [3:0]   bank_fwd_hit;
  logic [3:0]   bank_busy;

  // the base revision returns no forwarding data
  logic [511:0] unused_fwd_data [4];
  logic [63:0]  unused_fwd_mask [4];

  // eviction stream
  localparam int STREAM_BITS = cwa_pkg::BLOCK_TAG_BITS + cwa_pkg::ENTRY_BITS + 2 + cwa_pkg::LINE_BYTES + cwa_pkg::LINE_BITS;

  logic [STREAM_BITS-1:0] bank_stream [4];
  logic [1:0]             pair_stream_valid;
  logic [1:0]             pair_stream_second;
  logic [STREAM_BITS-1:0] pair_stream [2];
  logic                   codec_stream_valid;
  logic                   codec_stream_second;
  logic [STREAM_BITS:0]   codec_stream;

  logic         ln_valid;
  logic [1:0]   ln_bank;
  logic [3:0]   ln_entry;
  logic [1:0]   ln_line;
  logic [31:0]  ln_block;
  logic [511:0] ln_data;
  logic [63:0]  ln_mask;
  logic         ln_free;

  // fill
  logic [3:0]   fill_stop;
  logic         fill_valid;
  logic [1:0]   fill_bank;
  logic [3:0]   fill_entry;
  logic [1:0]   fill_line;
  logic [511:0] fill_data;
  logic [63:0]  fill_mask;
  logic [3:0]   bank_fill_valid;
  logic [3:0]   bank_fill_entry;
  logic [1:0]   bank_fill_line;
  logic [511:0] bank_fill_data;
  logic [63:0]  bank_fill_mask;

  // retire
  logic         ret_valid;
  logic [1:0]   ret_bank;
  logic [3:0]   ret_entry;
  logic [3:0]   bank_ret_valid;
  logic [3:0]   bank_ret_entry;

  // codec to back end
  logic         wsec_valid;
  logic         wsec_first;
  logic         wsec_last;
  logic [31:0]  wsec_block;
  logic [2:0]   wsec_len;
  logic [255:0] wsec_data;
  logic         wsec_credit;
  logic         rsec_req;
  logic [31:0]  rsec_block;
  logic [2:0]   rsec_len;
  logic         rsec_valid;
  logic [255:0] rsec_data;
  logic         rsec_last;
  logic         meta_req;
  logic [31:0]  meta_req_block;
  logic         meta_rsp_valid;
  logic [2:0]   meta_rsp_code;
  logic         meta_upd_valid;
  logic [31:0]  meta_upd_block;
  logic [2:0]   meta_upd_code;
  logic [1:0]   meta_upd_bank;
  logic [3:0]   meta_upd_entry;
  logic         meta_upd_write;
  logic         meta_upd_credit;

  // probed block's metadata row
  logic         clean_req;
  logic [31:0]  clean_block;
  logic         clean_done;

  // the line offset is ignored, and the top's own scan chains are stitched by the flow
  logic [5:0]   unused_cw_offset;
  logic [5:0]   unused_cr_offset;
  logic [21:0]  unused_scan_in;

  assign unused_cw_offset = cw_addr[5:0];
  assign unused_cr_offset = cr_addr[5:0];
  assign unused_scan_in = scan_in[81:60];
  assign scan_out[81:60] = '0;

  assign fwd_data = '0;
  assign fwd_mask = '0;

  // resets
  // no register of the clk side that the core reset leaves alone reads it, so its edge copy is left unused
  logic unused_core_rst_n_edge;

  cwa_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .rst_n_edge (unused_core_rst_n_edge)
  );

  cwa_partition_reset u_bank0_reset (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rst_n      (bank_rst_n[0])
  );

  cwa_partition_reset u_bank2_reset (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rst_n      (bank_rst_n[1])
  );

  cwa_partition_reset u_bank1_reset (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rst_n      (bank_rst_n[2])
  );

  cwa_partition_reset u_bank3_reset (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rst_n      (bank_rst_n[3])
  );

  cwa_partition_reset u_codec_reset (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rst_n      (codec_rst_n)
  );

  // input stage and steering
  assign issue_stop = bank_in_stop | fill_stop;

  cwa_input_stage u_input_stage (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_enable     (cfg_enable),
    .cw_valid       (cw_valid),
    .cw_ready       (cw_ready),
    .cw_addr        (cw_addr[39:6]),
    .cw_data        (cw_data),
    .cw_strb        (cw_strb),
    .cr_valid       (cr_valid),
    .cr_ready       (cr_ready),
    .cr_addr        (cr_addr[39:6]),
    .probe_answered (fwd_valid),
    .in_stop        (issue_stop),
    .issue_valid    (issue_valid),
    .issue_probe    (issue_probe),
    .issue_block    (issue_block),
    .issue_line     (issue_line),
    .issue_data     (issue_data),
    .issue_strb     (issue_strb),
    .pair_waiting   (pair_waiting),
    .evt_write      (evt_write),
    .busy           (input_busy)
  );

  for (genvar p = 0; p < 2; p++) begin : g_pair
    cwa_steer u_steer (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .pair_waiting (pair_waiting[p]),
      .issue_valid  (issue_valid[2 * p +: 2]),
      .issue_probe  (issue_probe),
      .issue_block  (issue_block),
      .issue_line   (issue_line),
      .issue_data   (issue_data),
      .issue_strb   (issue_strb),
      .in_valid     (pair_in_valid[p]),
      .in_probe     (pair_in_probe[p]),
      .in_block     (pair_in_block[p]),
      .in_line      (pair_in_line[p]),
      .in_data      (pair_in_data[p]),
      .in_strb      (pair_in_strb[p])
    );

    cwa_stream_mux #(
      .WIDTH (STREAM_BITS)
    ) u_stream_mux (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .first_valid    (bank_ev_valid[2 * p]),
      .first_payload  (bank_stream[2 * p]),
      .second_valid   (bank_ev_valid[2 * p + 1]),
      .second_payload (bank_stream[2 * p + 1]),
      .out_valid      (pair_stream_valid[p]),
      .out_second     (pair_stream_second[p]),
      .out_payload    (pair_stream[p])
    );
  end

  // banks
  assign bank_in_valid = {pair_in_valid[1], pair_in_valid[0]};
  assign bank_in_probe = {{2{pair_in_probe[1]}}, {2{pair_in_probe[0]}}};

  // Bank-indexed vectors here are in slot order, slot = {pair, position in pair}.
  // A pair is a bank above the spine and the mirrored one below it, so slot s
  // holds bank {s[0], s[1]}: slots 0 to 3 are u_bank0, u_bank2, u_bank1, u_bank3.
  cwa_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .in_valid      (bank_in_valid[0]),
    .in_probe      (bank_in_probe[0]),
    .in_block      (pair_in_block[0]),
    .in_line       (pair_in_line[0]),
    .in_data       (pair_in_data[0]),
    .in_strb       (pair_in_strb[0]),
    .in_stop       (bank_in_stop[0]),
    .ev_req        (bank_ev_req[0]),
    .ev_grant      (bank_ev_grant[0]),
    .ev_valid      (bank_ev_valid[0]),
    .ev_entry      (bank_ev_entry[0]),
    .ev_line       (bank_ev_line[0]),
    .ev_block      (bank_ev_block[0]),
    .ev_data       (bank_ev_data[0]),
    .ev_mask       (bank_ev_mask[0]),
    .fill_valid    (bank_fill_valid[0]),
    .fill_entry    (bank_fill_entry),
    .fill_line     (bank_fill_line),
    .fill_data     (bank_fill_data),
    .fill_mask     (bank_fill_mask),
    .ret_valid     (bank_ret_valid[0]),
    .ret_entry     (bank_ret_entry),
    .fwd_valid     (bank_fwd_valid[0]),
    .fwd_hit       (bank_fwd_hit[0]),
    .fwd_data      (unused_fwd_data[0]),
    .fwd_mask      (unused_fwd_mask[0]),
    .cfg_threshold (cfg_threshold),
    .cfg_timeout   (cfg_timeout),
    .cfg_drain     (cfg_drain),
    .sts_busy      (bank_busy[0])
  );

  cwa_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .in_valid      (bank_in_valid[1]),
    .in_probe      (bank_in_probe[1]),
    .in_block      (pair_in_block[0]),
    .in_line       (pair_in_line[0]),
    .in_data       (pair_in_data[0]),
    .in_strb       (pair_in_strb[0]),
    .in_stop       (bank_in_stop[1]),
    .ev_req        (bank_ev_req[1]),
    .ev_grant      (bank_ev_grant[1]),
    .ev_valid      (bank_ev_valid[1]),
    .ev_entry      (bank_ev_entry[1]),
    .ev_line       (bank_ev_line[1]),
    .ev_block      (bank_ev_block[1]),
    .ev_data       (bank_ev_data[1]),
    .ev_mask       (bank_ev_mask[1]),
    .fill_valid    (bank_fill_valid[1]),
    .fill_entry    (bank_fill_entry),
    .fill_line     (bank_fill_line),
    .fill_data     (bank_fill_data),
    .fill_mask     (bank_fill_mask),
    .ret_valid     (bank_ret_valid[1]),
    .ret_entry     (bank_ret_entry),
    .fwd_valid     (bank_fwd_valid[1]),
    .fwd_hit       (bank_fwd_hit[1]),
    .fwd_data      (unused_fwd_data[1]),
    .fwd_mask      (unused_fwd_mask[1]),
    .cfg_threshold (cfg_threshold),
    .cfg_timeout   (cfg_timeout),
    .cfg_drain     (cfg_drain),
    .sts_busy      (bank_busy[1])
  );

  cwa_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .in_valid      (bank_in_valid[2]),
    .in_probe      (bank_in_probe[2]),
    .in_block      (pair_in_block[1]),
    .in_line       (pair_in_line[1]),
    .in_data       (pair_in_data[1]),
    .in_strb       (pair_in_strb[1]),
    .in_stop       (bank_in_stop[2]),
    .ev_req        (bank_ev_req[2]),
    .ev_grant      (bank_ev_grant[2]),
    .ev_valid      (bank_ev_valid[2]),
    .ev_entry      (bank_ev_entry[2]),
    .ev_line       (bank_ev_line[2]),
    .ev_block      (bank_ev_block[2]),
    .ev_data       (bank_ev_data[2]),
    .ev_mask       (bank_ev_mask[2]),
    .fill_valid    (bank_fill_valid[2]),
    .fill_entry    (bank_fill_entry),
    .fill_line     (bank_fill_line),
    .fill_data     (bank_fill_data),
    .fill_mask     (bank_fill_mask),
    .ret_valid     (bank_ret_valid[2]),
    .ret_entry     (bank_ret_entry),
    .fwd_valid     (bank_fwd_valid[2]),
    .fwd_hit       (bank_fwd_hit[2]),
    .fwd_data      (unused_fwd_data[2]),
    .fwd_mask      (unused_fwd_mask[2]),
    .cfg_threshold (cfg_threshold),
    .cfg_timeout   (cfg_timeout),
    .cfg_drain     (cfg_drain),
    .sts_busy      (bank_busy[2])
  );

  cwa_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .in_valid      (bank_in_valid[3]),
    .in_probe      (bank_in_probe[3]),
    .in_block      (pair_in_block[1]),
    .in_line       (pair_in_line[1]),
    .in_data       (pair_in_data[1]),
    .in_strb       (pair_in_strb[1]),
    .in_stop       (bank_in_stop[3]),
    .ev_req        (bank_ev_req[3]),
    .ev_grant      (bank_ev_grant[3]),
    .ev_valid      (bank_ev_valid[3]),
    .ev_entry      (bank_ev_entry[3]),
    .ev_line       (bank_ev_line[3]),
    .ev_block      (bank_ev_block[3]),
    .ev_data       (bank_ev_data[3]),
    .ev_mask       (bank_ev_mask[3]),
    .fill_valid    (bank_fill_valid[3]),
    .fill_entry    (bank_fill_entry),
    .fill_line     (bank_fill_line),
    .fill_data     (bank_fill_data),
    .fill_mask     (bank_fill_mask),
    .ret_valid     (bank_ret_valid[3]),
    .ret_entry     (bank_ret_entry),
    .fwd_valid     (bank_fwd_valid[3]),
    .fwd_hit       (bank_fwd_hit[3]),
    .fwd_data      (unused_fwd_data[3]),
    .fwd_mask      (unused_fwd_mask[3]),
    .cfg_threshold (cfg_threshold),
    .cfg_timeout   (cfg_timeout),
    .cfg_drain     (cfg_drain),
    .sts_busy      (bank_busy[3])
  );
  // eviction arbiter and stream path to the codec
  cwa_evict_arbiter u_evict_arbiter (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .ev_req   (bank_ev_req),
    .ln_free  (ln_free),
    .ev_grant (bank_ev_grant)
  );

  for (genvar k = 0; k < 4; k++) begin : g_stream
    assign bank_stream[k] = {bank_ev_block[k], bank_ev_entry[k], bank_ev_line[k], bank_ev_mask[k], bank_ev_data[k]};
  end

  cwa_stream_mux #(
    .WIDTH (STREAM_BITS + 1)
  ) u_codec_stream_mux (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .first_valid    (pair_stream_valid[0]),
    .first_payload  ({pair_stream_second[0], pair_stream[0]}),
    .second_valid   (pair_stream_valid[1]),
    .second_payload ({pair_stream_second[1], pair_stream[1]}),
    .out_valid      (codec_stream_valid),
    .out_second     (codec_stream_second),
    .out_payload    (codec_stream)
  );

  // the bank bits go back into the block address
  assign ln_valid = codec_stream_valid;
  assign ln_bank = {codec_stream[STREAM_BITS], codec_stream_second};
  assign {ln_block[31:2], ln_entry, ln_line, ln_mask, ln_data} = codec_stream[STREAM_BITS-1:0];
  assign ln_block[1:0] = ln_bank;

  // codec
  cwa_codec u_codec (
    .clk             (clk),
    .rst_n           (codec_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[59:32]),
    .scan_out        (scan_out[59:32]),
    .ln_valid        (ln_valid),
    .ln_bank         (ln_bank),
    .ln_entry        (ln_entry),
    .ln_line         (ln_line),
    .ln_block        (ln_block),
    .ln_data         (ln_data),
    .ln_mask         (ln_mask),
    .ln_free         (ln_free),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_entry      (fill_entry),
    .fill_line       (fill_line),
    .fill_data       (fill_data),
    .fill_mask       (fill_mask),
    .wsec_valid      (wsec_valid),
    .wsec_first      (wsec_first),
    .wsec_last       (wsec_last),
    .wsec_block      (wsec_block),
    .wsec_len        (wsec_len),
    .wsec_data       (wsec_data),
    .wsec_credit     (wsec_credit),
    .rsec_req        (rsec_req),
    .rsec_block      (rsec_block),
    .rsec_len        (rsec_len),
    .rsec_valid      (rsec_valid),
    .rsec_data       (rsec_data),
    .rsec_last       (rsec_last),
    .meta_req        (meta_req),
    .meta_req_block  (meta_req_block),
    .meta_rsp_valid  (meta_rsp_valid),
    .meta_rsp_code   (meta_rsp_code),
    .meta_upd_valid  (meta_upd_valid),
    .meta_upd_block  (meta_upd_block),
    .meta_upd_code   (meta_upd_code),
    .meta_upd_bank   (meta_upd_bank),
    .meta_upd_entry  (meta_upd_entry),
    .meta_upd_write  (meta_upd_write),
    .meta_upd_credit (meta_upd_credit)
  );

  // fill broadcast and retire dispatch
  cwa_fill_path u_fill_path (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_entry      (fill_entry),
    .fill_line       (fill_line),
    .fill_data       (fill_data),
    .fill_mask       (fill_mask),
    .fill_stop       (fill_stop),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_entry (bank_fill_entry),
    .bank_fill_line  (bank_fill_line),
    .bank_fill_data  (bank_fill_data),
    .bank_fill_mask  (bank_fill_mask),
    .evt_fill        (evt_fill)
  );

  cwa_retire_path u_retire_path (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ret_valid      (ret_valid),
    .ret_bank       (ret_bank),
    .ret_entry      (ret_entry),
    .bank_ret_valid (bank_ret_valid),
    .bank_ret_entry (bank_ret_entry)
  );

  // probe answer
  cwa_probe_return u_probe_return (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pair_in_valid  (pair_in_valid),
    .pair_in_probe  (pair_in_probe),
    .pair_in_block  (pair_in_block),
    .bank_fwd_valid (bank_fwd_valid),
    .bank_fwd_hit   (bank_fwd_hit),
    .clean_req      (clean_req),
    .clean_block    (clean_block),
    .clean_done     (clean_done),
    .fwd_valid      (fwd_valid),
    .fwd_hit        (fwd_hit)
  );

  assign evt_probe = fwd_valid;

  // status toward the registers
  // an operation that leaves a steer register counts for three more cycles,
  // until the bank's own sts_busy covers it
  assign steer_busy = |pair_in_valid[0] | |pair_in_valid[1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      steer_history <= '0;
      front_busy <= 1'b0;
    end else begin
      steer_history <= {steer_history[1:0], steer_busy};
      front_busy <= |bank_busy | input_busy | steer_busy | |steer_history;
    end
  end

  // back end
  cwa_backend u_backend (
    .clk             (clk),
    .hclk            (hclk),
    .core_rst_n      (core_rst_n),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .wsec_valid      (wsec_valid),
    .wsec_first      (wsec_first),
    .wsec_last       (wsec_last),
    .wsec_block      (wsec_block),
    .wsec_len        (wsec_len),
    .wsec_data       (wsec_data),
    .wsec_credit     (wsec_credit),
    .rsec_req        (rsec_req),
    .rsec_block      (rsec_block),
    .rsec_len        (rsec_len),
    .rsec_valid      (rsec_valid),
    .rsec_data       (rsec_data),
    .rsec_last       (rsec_last),
    .meta_req        (meta_req),
    .meta_req_block  (meta_req_block),
    .meta_rsp_valid  (meta_rsp_valid),
    .meta_rsp_code   (meta_rsp_code),
    .meta_upd_valid  (meta_upd_valid),
    .meta_upd_block  (meta_upd_block),
    .meta_upd_code   (meta_upd_code),
    .meta_upd_bank   (meta_upd_bank),
    .meta_upd_entry  (meta_upd_entry),
    .meta_upd_write  (meta_upd_write),
    .meta_upd_credit (meta_upd_credit),
    .clean_req       (clean_req),
    .clean_block     (clean_block),
    .clean_done      (clean_done),
    .ret_valid       (ret_valid),
    .ret_bank        (ret_bank),
    .ret_entry       (ret_entry),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_burst       (ahb_burst),
    .ahb_prot        (ahb_prot),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_rdata       (ahb_rdata),
    .ahb_resp        (ahb_resp),
    .cfg_enable      (cfg_enable),
    .cfg_drain       (cfg_drain),
    .cfg_threshold   (cfg_threshold),
    .cfg_timeout     (cfg_timeout),
    .evt_write       (evt_write),
    .evt_fill        (evt_fill),
    .evt_probe       (evt_probe),
    .front_busy      (front_busy)
  );

  // write bound
  // the bank takes 3 of the 7 edges, which leaves the top 4 from its input
  // register to the bank's; cycles a write waits in a skid entry while its bank
  // is stopped (in_stop or a fill line in the first fill stage) or an older
  // operation takes the issue slot are not counted, because the bound holds for
  // a write that nothing contends with
  localparam int TOP_WRITE_EDGES = 4;
  localparam int BOUND_DEPTH = 8;

  logic [1:0] cw_slot;
  logic       issue_busy;

  assign cw_slot = {cw_addr[8], cw_addr[9]};
  assign issue_busy = |issue_valid;

  // the checks wait for a first reset, as simulation may start from random state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_write_bound
    logic       accepted;
    logic       issued;
    logic       arrived;
    logic       held;
    logic [3:0] count_q;
    logic [3:0] sent_q;
    logic [2:0] age_q [BOUND_DEPTH];
    logic [2:0] stepped [BOUND_DEPTH + 1];

    assign accepted = cw_valid & cw_ready & (cw_slot == 2'(b));
    assign issued = issue_valid[b] & ~issue_probe;
    assign arrived = bank_in_valid[b] & ~bank_in_probe[b];
    assign held = issue_stop[b] | issue_busy;

    // writes in flight, oldest first; the first sent_q of them have issued
    always_comb begin
      for (int i = 0; i < BOUND_DEPTH; i++) begin
        stepped[i] = age_q[i];
        if ((i < int'(sent_q) || (issued && i == int'(sent_q)) || !held) && age_q[i] != 3'd7) begin
          stepped[i] = age_q[i] + 3'd1;
        end
      end
      stepped[BOUND_DEPTH] = '0;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        count_q <= '0;
        sent_q <= '0;
      end else begin
        count_q <= count_q + 4'(accepted) - 4'(arrived);
        sent_q <= sent_q + 4'(issued) - 4'(arrived);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < BOUND_DEPTH; i++) begin
        if (accepted && i == int'(count_q) - int'(arrived)) begin
          age_q[i] <= '0;
        end else begin
          age_q[i] <= arrived ? stepped[i + 1] : stepped[i];
        end
      end
    end

    write_within_top_share: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
      count_q != 0 |-> age_q[0] < 3'(TOP_WRITE_EDGES));
    write_arrives_after_issue: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
      arrived |-> sent_q != 0);
  end

endmodule
