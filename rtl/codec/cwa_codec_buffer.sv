module cwa_codec_buffer
  import cwa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       write,
  input  logic [1:0]                 write_line,
  input  logic [LINE_BITS-1:0]       write_data,
  input  logic [LINE_BYTES-1:0]      write_mask,
  input  logic                       write_full,
  input  logic [1:0]                 write_bank,
  input  logic [ENTRY_BITS-1:0]      write_entry,
  input  logic [BLOCK_ADDR_BITS-1:0] write_block,
  output logic [4*LINE_BITS-1:0]     data,
  output logic [4*LINE_BYTES-1:0]    mask,
  output logic [3:0]                 line_full,
  output logic [1:0]                 bank,
  output logic [ENTRY_BITS-1:0]      entry,
  output logic [BLOCK_ADDR_BITS-1:0] block
);

  for (genvar line = 0; line < 4; line++) begin : g_line
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data[line*LINE_BITS +: LINE_BITS] <= '0;
        mask[line*LINE_BYTES +: LINE_BYTES] <= '0;
        line_full[line] <= 1'b0;
      end else if (write && write_line == 2'(line)) begin
        data[line*LINE_BITS +: LINE_BITS] <= write_data;
        mask[line*LINE_BYTES +: LINE_BYTES] <= write_mask;
        line_full[line] <= write_full;
      end
    end
  end

  // block header, taken with line 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= '0;
      entry <= '0;
      block <= '0;
    end else if (write && write_line == 2'd0) begin
      bank <= write_bank;
      entry <= write_entry;
      block <= write_block;
    end
  end

endmodule
