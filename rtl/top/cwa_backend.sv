module cwa_backend (
  input  logic clk,
  input  logic hclk,
  input  logic core_rst_n,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  input  logic scan_en,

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
  input  logic meta_req,
  input  logic [31:0] meta_req_block,
  output logic meta_rsp_valid,
  output logic [2:0] meta_rsp_code,
  input  logic meta_upd_valid,
  input  logic [31:0] meta_upd_block,
  input  logic [2:0] meta_upd_code,
  input  logic [1:0] meta_upd_bank,
  input  logic [3:0] meta_upd_entry,
  input  logic meta_upd_write,
  output logic meta_upd_credit,

  input  logic clean_req,
  input  logic [31:0] clean_block,
  output logic clean_done,

  output logic ret_valid,
  output logic [1:0] ret_bank,
  output logic [3:0] ret_entry,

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
  input  logic m_axi_rlast,

  input  logic ahb_sel,
  input  logic [31:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [2:0] ahb_burst,
  input  logic [3:0] ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic ahb_resp,

  output logic cfg_enable,
  output logic cfg_drain,
  output logic [4:0] cfg_threshold,
  output logic [15:0] cfg_timeout,

  input  logic evt_write,
  input  logic evt_fill,
  input  logic evt_probe,
  input  logic front_busy
);

  // hclk resets of the fabric and of the core, each also as a copy that changes only at an hclk edge
  logic fabric_rst_n;
  logic core_seen_rst_n;
  logic fabric_run;
  logic core_seen_run;

  cwa_reset_sync u_fabric_reset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n),
    .rst_n_edge(fabric_run)
  );

  cwa_reset_sync u_core_seen_reset_sync (
    .clk(hclk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_seen_rst_n),
    .rst_n_edge(core_seen_run)
  );

  // update queue
  logic apply_valid;
  logic [31:0] apply_block;
  logic [2:0] apply_code;
  logic apply_done;
  logic applied_open;
  logic sector_done;
  logic queue_busy;

  cwa_update_queue u_update_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .meta_upd_valid(meta_upd_valid),
    .meta_upd_block(meta_upd_block),
    .meta_upd_code(meta_upd_code),
    .meta_upd_bank(meta_upd_bank),
    .meta_upd_entry(meta_upd_entry),
    .meta_upd_write(meta_upd_write),
    .meta_upd_credit(meta_upd_credit),
    .apply_valid(apply_valid),
    .apply_block(apply_block),
    .apply_code(apply_code),
    .apply_done(apply_done),
    .sector_done(sector_done),
    .ret_valid(ret_valid),
    .ret_bank(ret_bank),
    .ret_entry(ret_entry),
    .applied_open(applied_open),
    .busy(queue_busy)
  );

  // metadata cache
  logic [39:3] cfg_meta_base;
  logic writeback_valid;
  logic [39:3] writeback_addr;
  logic [63:0] writeback_row;
  logic writeback_taken;
  logic writeback_done;
  logic meta_read_valid;
  logic [39:5] meta_read_addr;
  logic meta_read_taken;
  logic meta_beat_valid;
  logic meta_beat_error;
  logic meta_read_error;
  logic reserved_code;
  logic cache_busy;

  cwa_meta_cache u_meta_cache (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .meta_base(cfg_meta_base),
    .drain(cfg_drain),
    .apply_valid(apply_valid),
    .apply_block(apply_block),
    .apply_code(apply_code),
    .apply_done(apply_done),
    .applied_open(applied_open),
    .meta_req(meta_req),
    .meta_req_block(meta_req_block),
    .meta_rsp_valid(meta_rsp_valid),
    .meta_rsp_code(meta_rsp_code),
    .clean_req(clean_req),
    .clean_block(clean_block),
    .clean_done(clean_done),
    .writeback_valid(writeback_valid),
    .writeback_addr(writeback_addr),
    .writeback_row(writeback_row),
    .writeback_taken(writeback_taken),
    .writeback_done(writeback_done),
    .meta_read_valid(meta_read_valid),
    .meta_read_addr(meta_read_addr),
    .meta_read_taken(meta_read_taken),
    .meta_beat_valid(meta_beat_valid),
    .meta_beat_error(meta_beat_error),
    .meta_beat_data(rsec_data),
    .meta_read_error(meta_read_error),
    .reserved_code(reserved_code),
    .busy(cache_busy)
  );

  // AXI4 master
  logic sector_write_error;
  logic meta_write_error;
  logic fill_read_error;
  logic axi_busy;

  cwa_axi_master u_axi_master (
    .clk(clk),
    .rst_n(core_rst_n),
    .wsec_valid(wsec_valid),
    .wsec_first(wsec_first),
    .wsec_last(wsec_last),
    .wsec_block(wsec_block),
    .wsec_len(wsec_len),
    .wsec_data(wsec_data),
    .wsec_credit(wsec_credit),
    .rsec_req(rsec_req),
    .rsec_block(rsec_block),
    .rsec_len(rsec_len),
    .rsec_valid(rsec_valid),
    .rsec_data(rsec_data),
    .rsec_last(rsec_last),
    .writeback_valid(writeback_valid),
    .writeback_addr(writeback_addr),
    .writeback_row(writeback_row),
    .writeback_taken(writeback_taken),
    .writeback_done(writeback_done),
    .meta_read_valid(meta_read_valid),
    .meta_read_addr(meta_read_addr),
    .meta_read_taken(meta_read_taken),
    .meta_beat_valid(meta_beat_valid),
    .meta_beat_error(meta_beat_error),
    .sector_done(sector_done),
    .sector_write_error(sector_write_error),
    .meta_write_error(meta_write_error),
    .fill_read_error(fill_read_error),
    .busy(axi_busy),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast)
  );

  // core status
  logic [4:0] error_clear;
  logic core_busy;
  logic [4:0] core_error;
  logic [31:0] core_writes;
  logic [31:0] core_blocks;
  logic [31:0] core_fills;
  logic [31:0] core_probes;

  cwa_core_regs u_core_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .evt_write(evt_write),
    .evt_block(meta_upd_valid),
    .evt_fill(evt_fill),
    .evt_probe(evt_probe),
    .sector_write_error(sector_write_error),
    .fill_read_error(fill_read_error),
    .meta_read_error(meta_read_error),
    .meta_write_error(meta_write_error),
    .reserved_code(reserved_code),
    .error_clear(error_clear),
    .busy_in(front_busy || queue_busy || cache_busy || axi_busy),
    .busy(core_busy),
    .error(core_error),
    .writes(core_writes),
    .blocks(core_blocks),
    .fills(core_fills),
    .probes(core_probes)
  );

  // status to hclk
  logic status_busy;
  logic [4:0] status_error;
  logic [31:0] status_writes;
  logic [31:0] status_blocks;
  logic [31:0] status_fills;
  logic [31:0] status_probes;

  cwa_status_cdc u_status_cdc (
    .clk(clk),
    .rst_n(core_rst_n),
    .busy_in(core_busy),
    .error_in(core_error),
    .writes_in(core_writes),
    .blocks_in(core_blocks),
    .fills_in(core_fills),
    .probes_in(core_probes),
    .hclk(hclk),
    .fabric_rst_n(fabric_rst_n),
    .core_seen_rst_n(core_seen_rst_n),
    .busy(status_busy),
    .error(status_error),
    .writes(status_writes),
    .blocks(status_blocks),
    .fills(status_fills),
    .probes(status_probes)
  );

  // AHB-Lite registers
  logic reg_enable;
  logic reg_drain;
  logic [4:0] reg_threshold;
  logic [15:0] reg_timeout;
  logic [39:3] reg_meta_base;
  logic [4:0] reg_clear;
  logic [4:0] reg_written;
  logic send;
  logic launch;

  cwa_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .fabric_rst_n(fabric_rst_n),
    .core_seen_rst_n(core_seen_rst_n),
    .fabric_run(fabric_run),
    .core_seen_run(core_seen_run),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .enable(reg_enable),
    .drain(reg_drain),
    .threshold(reg_threshold),
    .timeout(reg_timeout),
    .meta_base(reg_meta_base),
    .clear(reg_clear),
    .written(reg_written),
    .send(send),
    .launch(launch),
    .status_busy(status_busy),
    .status_error(status_error),
    .status_writes(status_writes),
    .status_blocks(status_blocks),
    .status_fills(status_fills),
    .status_probes(status_probes)
  );

  // configuration to clk
  cwa_config_cdc u_config_cdc (
    .hclk(hclk),
    .core_seen_rst_n(core_seen_rst_n),
    .fabric_run(fabric_run),
    .send(send),
    .launch(launch),
    .enable_in(reg_enable),
    .drain_in(reg_drain),
    .threshold_in(reg_threshold),
    .timeout_in(reg_timeout),
    .meta_base_in(reg_meta_base),
    .clear_in(reg_clear),
    .written_in(reg_written),
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_drain(cfg_drain),
    .cfg_threshold(cfg_threshold),
    .cfg_timeout(cfg_timeout),
    .cfg_meta_base(cfg_meta_base),
    .error_clear(error_clear)
  );

endmodule
