module cwa_status_cdc (
  input  logic clk,
  input  logic rst_n,
  input  logic busy_in,
  input  logic [4:0] error_in,
  input  logic [31:0] writes_in,
  input  logic [31:0] blocks_in,
  input  logic [31:0] fills_in,
  input  logic [31:0] probes_in,

  input  logic hclk,
  input  logic fabric_rst_n,
  input  logic core_seen_rst_n,
  output logic busy,
  output logic [4:0] error,
  output logic [31:0] writes,
  output logic [31:0] blocks,
  output logic [31:0] fills,
  output logic [31:0] probes
);

  logic request_q;
  logic request_sync;
  logic request_seen_q;
  logic acknowledge_sync;
  logic launch;
  logic capture;
  logic copies_rst_n;

  logic hold_busy_q;
  logic [4:0] hold_error_q;
  logic [31:0] hold_writes_q;
  logic [31:0] hold_blocks_q;
  logic [31:0] hold_fills_q;
  logic [31:0] hold_probes_q;

  // snapshot and send, over and over
  assign launch = !request_q && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (launch) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      hold_busy_q <= busy_in;
      hold_error_q <= error_in;
      hold_writes_q <= writes_in;
      hold_blocks_q <= blocks_in;
      hold_fills_q <= fills_in;
      hold_probes_q <= probes_in;
    end
  end

  cwa_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_seen_q),
    .q(acknowledge_sync)
  );

  // copies read as zero while the core is seen in reset
  assign copies_rst_n = fabric_rst_n && core_seen_rst_n;

  cwa_sync u_request_sync (
    .clk(hclk),
    .rst_n(copies_rst_n),
    .d(request_q),
    .q(request_sync)
  );

  assign capture = request_sync && !request_seen_q;

  always_ff @(posedge hclk) begin
    if (!copies_rst_n) begin
      request_seen_q <= 1'b0;
      busy <= 1'b0;
      error <= '0;
      writes <= '0;
      blocks <= '0;
      fills <= '0;
      probes <= '0;
    end else begin
      request_seen_q <= request_sync;
      if (capture) begin
        busy <= hold_busy_q;
        error <= hold_error_q;
        writes <= hold_writes_q;
        blocks <= hold_blocks_q;
        fills <= hold_fills_q;
        probes <= hold_probes_q;
      end
    end
  end

endmodule
