module cwa_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_enable,
  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic [39:6]  cw_addr,
  input  logic [511:0] cw_data,
  input  logic [63:0]  cw_strb,
  input  logic         cr_valid,
  output logic         cr_ready,
  input  logic [39:6]  cr_addr,
  input  logic         probe_answered,
  input  logic [3:0]   in_stop,
  output logic [3:0]   issue_valid,
  output logic         issue_probe,
  output logic [29:0]  issue_block,
  output logic [1:0]   issue_line,
  output logic [511:0] issue_data,
  output logic [63:0]  issue_strb,
  output logic [1:0]   pair_waiting,
  output logic         evt_write,
  output logic         busy
);

  // skid entries
  logic [1:0]   slot_valid;
  logic [3:0]   slot_bank [2];
  logic [29:0]  slot_block [2];
  logic [1:0]   slot_line [2];
  logic [511:0] slot_data [2];
  logic [63:0]  slot_strb [2];
  logic [1:0]   slot_after_probe;
  logic [1:0]   slot_before_probe;
  logic         older_slot;

  // probe register
  logic         probe_pending;
  logic         probe_outstanding;
  logic [3:0]   probe_bank;
  logic [29:0]  probe_block;
  logic [1:0]   probe_line;

  logic         cw_ready_reg;
  logic         cr_ready_reg;

  logic         cw_fire;
  logic         cr_fire;
  logic [3:0]   cw_bank;
  logic [3:0]   cr_bank;
  logic [1:0]   load_slot;
  logic [1:0]   slot_stopped;
  logic [1:0]   write_ok;
  logic         probe_ok;
  logic         pick_slot;
  logic         pick_probe;
  logic [3:0]   older_writes;
  logic [3:0]   eligible_writes;
  logic         write_issue;
  logic         slots_full;
  logic [1:0]   issue_slot;
  logic [1:0]   slot_valid_next;
  logic         probe_outstanding_next;

  // handshakes
  // the ports fall with the asynchronously asserted reset; inside, a handshake is taken on the ready flops, so
  // that the reset is no term of the slot and probe fields, which it does not clear (the flags that it clears
  // drop whatever is taken in it)
  assign cw_ready = cw_ready_reg & rst_n;
  assign cr_ready = cr_ready_reg & rst_n;
  assign cw_fire = cw_valid & cw_ready_reg;
  assign cr_fire = cr_valid & cr_ready_reg;

  // one-hot banks, so in_stop meets them in a single and-or
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cw_bank[b] = {cw_addr[8], cw_addr[9]} == b[1:0];
      cr_bank[b] = {cr_addr[8], cr_addr[9]} == b[1:0];
    end
  end

  // cw_ready is only high with a free slot, so slot 1 is free whenever slot 0 is busy
  assign load_slot[0] = cw_fire & ~slot_valid[0];
  assign load_slot[1] = cw_fire & slot_valid[0];

  // issue choice
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_stopped[s] = |(slot_bank[s] & in_stop);
    end
  end

  // oldest issuable first keeps the order per bank with no further terms,
  // because two writes to one bank see the same in_stop and a write younger
  // than the probe could only pass it behind an older write to that bank
  assign write_ok = slot_valid & ~slot_stopped;
  assign probe_ok = probe_pending & ~|(slot_before_probe & slot_valid);
  assign pick_slot = write_ok[1] & (older_slot | ~write_ok[0]);

  // in_stop comes late from the banks, so it meets per-bank masks of the
  // waiting writes in the last gates
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      older_writes[b] = |(slot_valid & ~slot_after_probe & {slot_bank[1][b], slot_bank[0][b]});
      eligible_writes[b] = |(slot_valid & (~slot_after_probe | {2{~probe_ok}}) & {slot_bank[1][b], slot_bank[0][b]});
    end
  end

  assign pick_probe = probe_ok & ~|(older_writes & ~in_stop);
  assign write_issue = |(eligible_writes & ~in_stop);

  assign issue_slot[0] = write_ok[0] & ~pick_probe & ~pick_slot;
  assign issue_slot[1] = write_ok[1] & ~pick_probe & pick_slot;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issue_valid[b] = (pick_probe & probe_bank[b]) | (issue_slot[0] & slot_bank[0][b]) | (issue_slot[1] & slot_bank[1][b]);
    end
  end

  assign issue_probe = pick_probe;
  assign issue_block = pick_probe ? probe_block : slot_block[pick_slot];
  assign issue_line = pick_probe ? probe_line : slot_line[pick_slot];
  assign issue_data = slot_data[pick_slot];
  assign issue_strb = slot_strb[pick_slot];

  // the steer registers load the fields whenever an operation may go to
  // their pair, so only in_valid waits for the issue choice
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_waiting[p] = (probe_pending & |probe_bank[2 * p +: 2]) | (slot_valid[0] & |slot_bank[0][2 * p +: 2]) | (slot_valid[1] & |slot_bank[1][2 * p +: 2]);
    end
  end

  // skid state
  assign slot_valid_next = (slot_valid & ~issue_slot) | load_slot;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [3:0] bank_next;

    assign bank_next = load_slot[s] ? cw_bank : slot_bank[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        slot_after_probe[s] <= 1'b0;
        slot_before_probe[s] <= 1'b0;
      end else begin
        slot_valid[s] <= slot_valid_next[s];
        if (load_slot[s]) begin
          slot_after_probe[s] <= probe_pending & ~pick_probe;
        end else if (pick_probe) begin
          slot_after_probe[s] <= 1'b0;
        end

        // a write accepted with the probe is ordered first, and a flag left
        // on a slot that issues in that cycle is masked by slot_valid
        if (cr_fire) begin
          slot_before_probe[s] <= (slot_valid[s] | load_slot[s]) & |(bank_next & cr_bank);
        end else if (load_slot[s]) begin
          slot_before_probe[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_slot[s]) begin
        slot_bank[s] <= cw_bank;
        slot_block[s] <= cw_addr[39:10];
        slot_line[s] <= cw_addr[7:6];
        slot_data[s] <= cw_data;
        slot_strb[s] <= cw_strb;
      end
    end
  end

  // the slot loaded last is the younger one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_slot <= 1'b0;
    end else if (cw_fire) begin
      older_slot <= load_slot[0];
    end
  end

  // probe register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_pending <= 1'b0;
      probe_outstanding <= 1'b0;
    end else begin
      probe_pending <= (probe_pending & ~pick_probe) | cr_fire;
      probe_outstanding <= probe_outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cr_fire) begin
      probe_bank <= cr_bank;
      probe_block <= cr_addr[39:10];
      probe_line <= cr_addr[7:6];
    end
  end

  // ready flops
  // both slots stay busy unless a write issues, and a loaded slot never issues in its first cycle
  assign slots_full = ((&slot_valid) | (|slot_valid & cw_fire)) & ~write_issue;
  assign probe_outstanding_next = (probe_outstanding & ~probe_answered) | cr_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_ready_reg <= 1'b0;
      cr_ready_reg <= 1'b0;
      evt_write <= 1'b0;
    end else begin
      cw_ready_reg <= cfg_enable & ~slots_full;
      cr_ready_reg <= cfg_enable & ~probe_outstanding_next;
      evt_write <= cw_fire;
    end
  end

  assign busy = |slot_valid | probe_outstanding;

  // checks
  logic [1:0] slot_probe_bank;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_probe_bank[s] = slot_valid[s] & |(slot_bank[s] & probe_bank);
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
      assert (!(cw_fire & (&slot_valid)));
      assert (!(cr_fire & probe_outstanding));
      assert (!(|(slot_after_probe & slot_valid) & ~probe_pending));
      assert (!(probe_answered & ~probe_outstanding));
      assert (!(probe_pending & ((slot_before_probe & slot_valid) != (slot_probe_bank & ~slot_after_probe))));
      assert (!(issue_slot[~older_slot] & slot_valid[older_slot] & (slot_bank[0] == slot_bank[1])));
      assert (!(|(issue_slot & slot_after_probe & slot_probe_bank)));
      assert (write_issue == |issue_slot);
      assert (slots_full == &slot_valid_next);
    end
  end

  // a fresh write goes to its steer register in the next cycle unless its
  // bank is stopped or an older operation takes the issue slot first
  for (genvar s = 0; s < 2; s++) begin : g_pass
    logic clear_path;

    assign clear_path = ~slot_stopped[s] & ~slot_after_probe[s] & (~slot_valid[1 - s] | slot_stopped[1 - s]);

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) load_slot[s] |=> (!clear_path || issue_slot[s]));
  end

endmodule
