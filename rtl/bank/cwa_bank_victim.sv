module cwa_bank_victim
  import cwa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic drain,
  input  logic in_stop,
  input  logic over_threshold,
  input  logic stream_idle,
  input  logic [ENTRIES-1:0] allocate,
  input  logic [ENTRIES-1:0] eligible,
  input  logic [ENTRIES-1:0] draining,
  input  logic [ENTRIES-1:0] expired,

  output logic [ENTRIES-1:0] victim
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // position of the pair (first, second), first < second, in the age matrix
  function automatic int pair(input int first, input int second);
    pair = first * ENTRIES - (first * (first + 1)) / 2 + second - first - 1;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic found;
    found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      lowest[i] = vector[i] & ~found;
      found = found | vector[i];
    end
  endfunction

  // age matrix: a set bit means the first entry of the pair was allocated
  // before the second; an allocation makes its entry younger than all others
  logic [PAIRS-1:0] order_q;

  always_ff @(posedge clk) begin
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        if (!rst_n) begin
          order_q[pair(first, second)] <= 1'b0;
        end else if (allocate[second]) begin
          order_q[pair(first, second)] <= 1'b1;
        end else if (allocate[first]) begin
          order_q[pair(first, second)] <= 1'b0;
        end
      end
    end
  end

  // oldest eligible entry, and the entry allocated last
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] newest;

  always_comb begin
    logic [ENTRIES-1:0] older;
    for (int candidate = 0; candidate < ENTRIES; candidate++) begin
      for (int other = 0; other < ENTRIES; other++) begin
        if (other < candidate) begin
          older[other] = order_q[pair(other, candidate)];
        end else if (other > candidate) begin
          older[other] = ~order_q[pair(candidate, other)];
        end else begin
          older[other] = 1'b0;
        end
      end
      oldest[candidate] = eligible[candidate] & ~|(eligible & older);
      newest[candidate] = &(older | (ENTRIES'(1) << candidate));
    end
  end

  // trigger priority: probe drain, then timeout, then the oldest entry
  logic [ENTRIES-1:0] drain_pick;
  logic [ENTRIES-1:0] timeout_pick;
  logic age_wanted;
  logic stop_wanted;

  assign drain_pick = lowest(eligible & draining);
  assign timeout_pick = lowest(eligible & expired);
  assign age_wanted = over_threshold | drain;
  assign stop_wanted = in_stop & stream_idle;

  // the stop trigger never takes the entry allocated last, whose block can
  // still have lines waiting in the input stage. The older open entries and
  // those in flight free the bank instead.
  always_comb begin
    if (drain_pick != '0) begin
      victim = drain_pick;
    end else if (timeout_pick != '0) begin
      victim = timeout_pick;
    end else if (age_wanted) begin
      victim = oldest;
    end else if (stop_wanted) begin
      victim = oldest & ~newest;
    end else begin
      victim = '0;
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

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($onehot0(victim));
    end
  end

endmodule
