module cwa_evict_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] ev_req,
  input  logic       ln_free,
  output logic [3:0] ev_grant
);

  // four codec block buffers
  localparam logic [2:0] CREDITS = 3'd4;

  // one block per 4 cycles through the stream muxes
  localparam logic [1:0] SPACING = 2'd3;

  logic [2:0] credits;
  logic [1:0] hold;
  logic [1:0] last;
  logic       pick_valid;
  logic [1:0] pick;
  logic       grant;

  // round robin, starting after the last grant
  always_comb begin
    pick_valid = 1'b0;
    pick = last;
    for (int step = 4; step >= 1; step--) begin
      if (ev_req[last + step[1:0]]) begin
        pick_valid = 1'b1;
        pick = last + step[1:0];
      end
    end
  end

  // a returned credit is used in the cycle it arrives to shorten the loop to the codec
  assign grant = pick_valid & ((credits != 3'd0) | ln_free) & (hold == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_grant <= '0;
      credits <= CREDITS;
      hold <= '0;
      last <= 2'd3;
    end else begin
      for (int b = 0; b < 4; b++) begin
        ev_grant[b] <= grant & (pick == b[1:0]);
      end
      credits <= credits - {2'b0, grant} + {2'b0, ln_free};
      if (grant) begin
        hold <= SPACING;
        last <= pick;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(ln_free & (credits == CREDITS)));
      assert (credits <= CREDITS);
    end
  end

endmodule
