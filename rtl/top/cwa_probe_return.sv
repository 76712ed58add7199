module cwa_probe_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  pair_in_valid [2],
  input  logic        pair_in_probe [2],
  input  logic [29:0] pair_in_block [2],
  input  logic [3:0]  bank_fwd_valid,
  input  logic [3:0]  bank_fwd_hit,
  output logic        clean_req,
  output logic [31:0] clean_block,
  input  logic        clean_done,
  output logic        fwd_valid,
  output logic        fwd_hit
);

  logic [1:0] pair_valid;
  logic [1:0] pair_hit;
  logic       merge_valid;
  logic       merge_hit;
  logic [3:0] bank_hit;
  logic [1:0] probe_in_pair;
  logic       answer_wait_q;
  logic       answer_hit_q;

  // probed block, from the steer register that carries the probe
  for (genvar p = 0; p < 2; p++) begin : g_probe_pair
    assign probe_in_pair[p] = pair_in_probe[p] & |pair_in_valid[p];
  end

  always_ff @(posedge clk) begin
    if (probe_in_pair[0]) begin
      clean_block <= {pair_in_block[0], pair_in_valid[0][1], 1'b0};
    end else if (probe_in_pair[1]) begin
      clean_block <= {pair_in_block[1], pair_in_valid[1][1], 1'b1};
    end
  end

  assign bank_hit = bank_fwd_valid & bank_fwd_hit;

  // 2:1 under each pair, 2:1 between pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_hit <= '0;
      merge_valid <= 1'b0;
      merge_hit <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_valid[p] <= bank_fwd_valid[2 * p] | bank_fwd_valid[2 * p + 1];
        pair_hit[p] <= bank_hit[2 * p] | bank_hit[2 * p + 1];
      end
      merge_valid <= |pair_valid;
      merge_hit <= |pair_hit;
    end
  end

  // the bank's answer waits until the metadata cache has the block's row clean in memory,
  // because a retired block's code may still be held only in the cache
  assign clean_req = merge_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_wait_q <= 1'b0;
      fwd_valid <= 1'b0;
      fwd_hit <= 1'b0;
    end else begin
      if (merge_valid) begin
        answer_wait_q <= 1'b1;
      end else if (clean_done) begin
        answer_wait_q <= 1'b0;
      end
      fwd_valid <= answer_wait_q & clean_done;
      fwd_hit <= answer_wait_q & clean_done & answer_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      answer_hit_q <= merge_hit;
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

  // one probe is outstanding in the whole design
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($onehot0(bank_fwd_valid));
      assert (!(merge_valid & answer_wait_q));
      assert (!(clean_done & ~answer_wait_q));
      assert (!(probe_in_pair[0] & probe_in_pair[1]));
    end
  end

endmodule
