module cwa_bank_storage
  import cwa_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic read_enable,
  input  logic [5:0] read_row,
  output logic [LINE_BITS-1:0] read_data,
  output logic [LINE_BYTES-1:0] read_valid,

  input  logic write_enable,
  input  logic [5:0] write_row,
  input  logic [LINE_BITS-1:0] write_data,
  input  logic [LINE_BYTES-1:0] write_bytes,
  input  logic [LINE_BYTES-1:0] write_valid_data,
  input  logic [LINE_BYTES-1:0] write_valid_mask
);

  // line SRAM k holds bytes 8k to 8k+7
  for (genvar k = 0; k < 8; k++) begin : g_line
    logic [63:0] bit_mask;

    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign bit_mask[8*b +: 8] = {8{write_bytes[8*k + b]}};
    end

    cwa_rf64x64 u_line (
      .clk(clk),
      .test_enable(scan_en),
      .read_enable(read_enable),
      .read_row(read_row),
      .read_data(read_data[64*k +: 64]),
      .write_enable(write_enable),
      .write_row(write_row),
      .write_data(write_data[64*k +: 64]),
      .write_mask(bit_mask)
    );
  end

  cwa_rf64x64 u_valid (
    .clk(clk),
    .test_enable(scan_en),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_data(read_valid),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_valid_data),
    .write_mask(write_valid_mask)
  );

endmodule
