module cwa_config_cdc (
  input  logic hclk,
  input  logic core_seen_rst_n,
  input  logic fabric_run,
  input  logic send,
  output logic launch,
  input  logic enable_in,
  input  logic drain_in,
  input  logic [4:0] threshold_in,
  input  logic [15:0] timeout_in,
  input  logic [39:3] meta_base_in,
  input  logic [4:0] clear_in,
  input  logic [4:0] written_in,

  input  logic clk,
  input  logic rst_n,
  output logic cfg_enable,
  output logic cfg_drain,
  output logic [4:0] cfg_threshold,
  output logic [15:0] cfg_timeout,
  output logic [39:3] cfg_meta_base,
  output logic [4:0] error_clear
);

  // the core's ENABLE starts at 0, which keeps the ready ports low until the
  // first transfer after a core reset
  localparam logic RESET_ENABLE = 1'b0;
  localparam logic [4:0] RESET_THRESHOLD = 5'd8;
  localparam logic [15:0] RESET_TIMEOUT = 16'd1024;

  logic request_q;
  logic request_sync;
  logic request_seen_q;
  logic acknowledge_sync;
  logic capture;
  logic configured_q;
  logic configured_sync;

  logic hold_enable_q;
  logic hold_drain_q;
  logic [4:0] hold_threshold_q;
  logic [15:0] hold_timeout_q;
  logic [39:3] hold_meta_base_q;
  logic [4:0] hold_clear_q;
  logic [4:0] hold_written_q;

  // four-phase request, a new transfer only after the acknowledge has fallen.
  // A core that has taken nothing since its reset asks for a transfer itself, because in test mode an rst_n
  // pulse between two hclk edges resets the core and never reaches the fabric side's view of it.
  // The fabric reset enters through its copy that changes only at an hclk edge, because the held words, which
  // no reset clears, load under launch. The core reset needs no term: it clears request_q, so a launch in it
  // starts no transfer, and core_unconfigured makes the first transfer after it carry every register.
  assign launch = (send || !configured_sync) && !request_q && !acknowledge_sync && fabric_run;

  // hresetn leaves the handshake alone, so a transfer under way completes and
  // no launch can follow a request that the core may still capture
  always_ff @(posedge hclk) begin
    if (!core_seen_rst_n) begin
      request_q <= 1'b0;
    end else if (launch) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  // held data, loaded only at a launch
  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_enable_q <= enable_in;
      hold_drain_q <= drain_in;
      hold_threshold_q <= threshold_in;
      hold_timeout_q <= timeout_in;
      hold_meta_base_q <= meta_base_in;
      hold_clear_q <= clear_in;
      // a core that asks for a transfer itself takes every register
      hold_written_q <= configured_sync ? written_in : 5'b11111;
    end
  end

  cwa_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(core_seen_rst_n),
    .d(request_seen_q),
    .q(acknowledge_sync)
  );

  cwa_sync u_configured_sync (
    .clk(hclk),
    .rst_n(core_seen_rst_n),
    .d(configured_q),
    .q(configured_sync)
  );

  // capture on the rising synchronized request only
  cwa_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_q),
    .q(request_sync)
  );

  assign capture = request_sync && !request_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      configured_q <= 1'b0;
      cfg_enable <= RESET_ENABLE;
      cfg_drain <= 1'b0;
      cfg_threshold <= RESET_THRESHOLD;
      cfg_timeout <= RESET_TIMEOUT;
      cfg_meta_base <= '0;
      error_clear <= '0;
    end else begin
      request_seen_q <= request_sync;
      error_clear <= capture ? hold_clear_q : 5'd0;
      // a transfer changes only the registers it carries
      if (capture) begin
        configured_q <= 1'b1;
        if (hold_written_q[0]) begin
          cfg_enable <= hold_enable_q;
          cfg_drain <= hold_drain_q;
        end
        if (hold_written_q[1]) begin
          cfg_threshold <= hold_threshold_q;
        end
        if (hold_written_q[2]) begin
          cfg_timeout <= hold_timeout_q;
        end
        if (hold_written_q[3]) begin
          cfg_meta_base[31:3] <= hold_meta_base_q[31:3];
        end
        if (hold_written_q[4]) begin
          cfg_meta_base[39:32] <= hold_meta_base_q[39:32];
        end
      end
    end
  end

  // the checks wait for a first reset, as simulation may start from random state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge hclk) begin
    if (!core_seen_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  assert property (@(posedge hclk) disable iff (!reset_seen) (request_q || acknowledge_sync) |=> $stable({hold_enable_q, hold_drain_q, hold_threshold_q, hold_timeout_q, hold_meta_base_q, hold_clear_q, hold_written_q}));
  assert property (@(posedge hclk) disable iff (!reset_seen) launch |-> !request_q && !acknowledge_sync);

endmodule
