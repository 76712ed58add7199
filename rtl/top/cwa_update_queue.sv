module cwa_update_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic meta_upd_valid,
  input  logic [31:0] meta_upd_block,
  input  logic [2:0] meta_upd_code,
  input  logic [1:0] meta_upd_bank,
  input  logic [3:0] meta_upd_entry,
  input  logic meta_upd_write,
  output logic meta_upd_credit,
  output logic apply_valid,
  output logic [31:0] apply_block,
  output logic [2:0] apply_code,
  input  logic apply_done,
  input  logic sector_done,
  output logic ret_valid,
  output logic [1:0] ret_bank,
  output logic [3:0] ret_entry,
  output logic applied_open,
  output logic busy
);

  localparam int DEPTH = 16;

  logic update_valid;
  logic [31:0] update_block;
  logic [2:0] update_code;
  logic [1:0] update_bank;
  logic [3:0] update_entry;
  logic update_write;

  logic [31:0] slot_block [DEPTH];
  logic [2:0] slot_code [DEPTH];
  logic [1:0] slot_bank [DEPTH];
  logic [3:0] slot_entry [DEPTH];
  logic slot_write [DEPTH];

  // tail, apply and head pointers carry a wrap bit
  logic [4:0] tail_q;
  logic [4:0] apply_q;
  logic [4:0] head_q;
  logic [3:0] head;
  logic [5:0] responses_q;
  logic head_written;
  logic retire;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= meta_upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_upd_valid) begin
      update_block <= meta_upd_block;
      update_code <= meta_upd_code;
      update_bank <= meta_upd_bank;
      update_entry <= meta_upd_entry;
      update_write <= meta_upd_write;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      slot_block[tail_q[3:0]] <= update_block;
      slot_code[tail_q[3:0]] <= update_code;
      slot_bank[tail_q[3:0]] <= update_bank;
      slot_entry[tail_q[3:0]] <= update_entry;
      slot_write[tail_q[3:0]] <= update_write;
    end
  end

  // updates go to the metadata cache in order
  assign apply_valid = apply_q != tail_q;
  assign apply_block = slot_block[apply_q[3:0]];
  assign apply_code = slot_code[apply_q[3:0]];

  // sector write responses come back in burst order, so a count of the unmatched ones marks the oldest entries
  assign head = head_q[3:0];
  assign head_written = !slot_write[head] || responses_q != 6'd0;
  assign retire = head_q != apply_q && head_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      apply_q <= '0;
      head_q <= '0;
      responses_q <= '0;
    end else begin
      if (update_valid) begin
        tail_q <= tail_q + 5'd1;
      end
      if (apply_done) begin
        apply_q <= apply_q + 5'd1;
      end
      if (retire) begin
        head_q <= head_q + 5'd1;
      end
      responses_q <= responses_q + {5'd0, sector_done} - {5'd0, retire && slot_write[head]};
    end
  end

  // retire port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      meta_upd_credit <= 1'b0;
    end else begin
      ret_valid <= retire;
      meta_upd_credit <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      ret_bank <= slot_bank[head];
      ret_entry <= slot_entry[head];
    end
  end

  // an applied update waits for its sector write response. The flag lags a cycle, which the metadata cache
  // allows because it never starts a write-back in the cycle after an apply.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_open <= 1'b0;
    end else begin
      applied_open <= apply_q != head_q;
    end
  end

  assign busy = head_q != tail_q;

  // the checks wait for a first reset, as simulation may start from random state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the codec holds one credit per slot
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(update_valid && tail_q == {~head_q[4], head_q[3:0]}));
  applied_in_queue: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) apply_done |-> apply_valid);
  responses_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(sector_done && responses_q == 6'h3f));

endmodule
