module cwa_bank_probe
  import cwa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic request_probe,
  input  logic [ENTRIES-1:0] probe_hits,
  input  logic [ENTRIES-1:0] retiring,

  output logic waiting,
  output logic fwd_valid,
  output logic fwd_hit
);

  // entries that held the block when the probe arrived and have not retired
  logic waiting_q;
  logic [ENTRIES-1:0] wait_mask_q;
  logic fwd_valid_q;
  logic fwd_hit_q;

  logic [ENTRIES-1:0] remaining;
  logic answer_miss;
  logic answer_hit;

  assign remaining = wait_mask_q & ~retiring;
  assign answer_miss = request_probe & (probe_hits == '0);
  assign answer_hit = waiting_q & (remaining == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      wait_mask_q <= '0;
      fwd_valid_q <= 1'b0;
      fwd_hit_q <= 1'b0;
    end else begin
      fwd_valid_q <= answer_miss | answer_hit;
      fwd_hit_q <= answer_hit;
      if (request_probe) begin
        waiting_q <= ~answer_miss;
        wait_mask_q <= probe_hits;
      end else begin
        waiting_q <= waiting_q & ~answer_hit;
        wait_mask_q <= remaining;
      end
    end
  end

  assign waiting = waiting_q;
  assign fwd_valid = fwd_valid_q;
  assign fwd_hit = fwd_hit_q;

  // the checks wait for a first reset, as simulation may start from random state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // one probe is outstanding in the whole design
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(request_probe && waiting_q));
    end
  end

endmodule
