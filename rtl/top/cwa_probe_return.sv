module cwa_probe_return (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] bank_fwd_valid,
  input  logic [3:0] bank_fwd_hit,
  output logic       fwd_valid,
  output logic       fwd_hit
);

  logic [1:0] pair_valid;
  logic [1:0] pair_hit;
  logic       merge_valid;
  logic       merge_hit;
  logic [3:0] bank_hit;

  assign bank_hit = bank_fwd_valid & bank_fwd_hit;

  // 2:1 under each pair, 2:1 between pairs, then the port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_hit <= '0;
      merge_valid <= 1'b0;
      merge_hit <= 1'b0;
      fwd_valid <= 1'b0;
      fwd_hit <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_valid[p] <= bank_fwd_valid[2 * p] | bank_fwd_valid[2 * p + 1];
        pair_hit[p] <= bank_hit[2 * p] | bank_hit[2 * p + 1];
      end
      merge_valid <= |pair_valid;
      merge_hit <= |pair_hit;
      fwd_valid <= merge_valid;
      fwd_hit <= merge_hit;
    end
  end

  // one probe is outstanding in the whole design
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(bank_fwd_valid));
    end
  end

endmodule
