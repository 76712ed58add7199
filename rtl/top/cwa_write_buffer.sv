module cwa_write_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [31:0] in_block,
  input  logic [2:0] in_len,
  input  logic [255:0] in_data,
  output logic head_valid,
  output logic head_first,
  output logic head_last,
  output logic [31:0] head_block,
  output logic [2:0] head_len,
  output logic [255:0] head_data,
  input  logic pop,
  output logic credit
);

  localparam int DEPTH = 8;

  logic slot_first [DEPTH];
  logic slot_last [DEPTH];
  logic [31:0] slot_block [DEPTH];
  logic [2:0] slot_len [DEPTH];
  logic [255:0] slot_data [DEPTH];
  // a one-hot write slot keeps the decode off the codec's valid, and the pointers carry a wrap bit
  logic [DEPTH-1:0] write_slot;
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;

  // the last flags keep their reset because the W port register copies the
  // head slot in every free cycle, which keeps m_axi_wlast known after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_last[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (in_valid && write_slot[i]) begin
          slot_last[i] <= in_last;
        end
      end
    end
  end

  // The slots load from the write slot in every cycle in which it is free, so
  // the codec's valid, which arrives late from the partition, drives only the
  // pointers and the last flags, not the 293 enables of each slot. Loading a
  // free slot with a word that is not valid is harmless: the slot becomes
  // readable only once the write pointer passes it, on in_valid. A full buffer
  // loads nothing, since its write slot is the head; the codec holds one
  // credit per slot, so in_valid never comes while it is full.
  logic full;
  assign full = write_ptr == {~read_ptr[3], read_ptr[2:0]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i] && !full) begin
        slot_first[i] <= in_first;
        slot_block[i] <= in_block;
        slot_len[i] <= in_len;
        slot_data[i] <= in_data;
      end
    end
  end

  // pointers and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= {{(DEPTH - 1){1'b0}}, 1'b1};
      write_ptr <= '0;
      read_ptr <= '0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      credit <= pop;
    end
  end

  assign head_valid = write_ptr != read_ptr;
  assign head_first = slot_first[read_ptr[2:0]];
  assign head_last = slot_last[read_ptr[2:0]];
  assign head_block = slot_block[read_ptr[2:0]];
  assign head_len = slot_len[read_ptr[2:0]];
  assign head_data = slot_data[read_ptr[2:0]];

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
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(in_valid && full));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !head_valid));
  slot_matches_pointer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) write_slot == DEPTH'(1) << write_ptr[2:0]);

endmodule
