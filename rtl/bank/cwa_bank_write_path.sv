module cwa_bank_write_path
  import cwa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // write in the match stage, from the input register and the entry table
  input  logic request_write,
  input  logic [ENTRY_BITS-1:0] slot_entry,
  input  logic [1:0] request_line,
  input  logic slot_first,
  input  logic [LINE_BITS-1:0] request_data,
  input  logic [LINE_BYTES-1:0] request_strobe,

  input  logic fill_valid,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [1:0] fill_line,
  input  logic [LINE_BITS-1:0] fill_data,
  input  logic [LINE_BYTES-1:0] fill_mask,

  // SRAM write port
  output logic write_enable,
  output logic [5:0] write_row,
  output logic [LINE_BITS-1:0] write_data,
  output logic [LINE_BYTES-1:0] write_bytes,
  output logic [LINE_BYTES-1:0] write_valid_data,
  output logic [LINE_BYTES-1:0] write_valid_mask,
  output logic write_fill
);

  // match-stage registers
  logic stage_valid_q;
  logic stage_fill_q;
  logic stage_first_q;
  logic [5:0] stage_row_q;
  logic [LINE_BITS-1:0] stage_data_q;
  logic [LINE_BYTES-1:0] stage_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_fill_q <= 1'b0;
      stage_first_q <= 1'b0;
      stage_row_q <= '0;
    end else begin
      stage_valid_q <= request_write | fill_valid;
      if (fill_valid) begin
        stage_fill_q <= 1'b1;
        stage_first_q <= 1'b0;
        stage_row_q <= {fill_entry, fill_line};
      end else if (request_write) begin
        stage_fill_q <= 1'b0;
        stage_first_q <= slot_first;
        stage_row_q <= {slot_entry, request_line};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      stage_data_q <= fill_data;
      stage_bytes_q <= fill_mask;
    end else if (request_write) begin
      stage_data_q <= request_data;
      stage_bytes_q <= request_strobe;
    end
  end

  // SRAM write registers; the valid row takes the strobe as data on the
  // first write to a line and as mask on later writes, and all ones on a fill
  logic write_enable_q;
  logic [5:0] write_row_q;
  logic [LINE_BITS-1:0] write_data_q;
  logic [LINE_BYTES-1:0] write_bytes_q;
  logic set_data_q;
  logic set_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      set_data_q <= 1'b0;
      set_mask_q <= 1'b0;
      write_row_q <= '0;
    end else begin
      write_enable_q <= stage_valid_q;
      if (stage_valid_q) begin
        set_data_q <= stage_fill_q | ~stage_first_q;
        set_mask_q <= stage_fill_q | stage_first_q;
        write_row_q <= stage_row_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      write_data_q <= stage_data_q;
      write_bytes_q <= stage_bytes_q;
    end
  end

  assign write_enable = write_enable_q;
  assign write_row = write_row_q;
  assign write_data = write_data_q;
  assign write_bytes = write_bytes_q;
  assign write_valid_data = write_bytes_q | {LINE_BYTES{set_data_q}};
  assign write_valid_mask = write_bytes_q | {LINE_BYTES{set_mask_q}};
  assign write_fill = write_enable_q & set_data_q & set_mask_q;

  // the checks wait for a first reset, as simulation may start from random state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a fill takes the match-stage slot of a write, so the top must never
  // present a write and a fill to the bank in the same cycle
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(request_write && fill_valid));
    end
  end

endmodule
