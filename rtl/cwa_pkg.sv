package cwa_pkg;

  // codec width in 32-bit words per cycle, 8 or 16
  localparam int CODEC_LANES = 16;

  localparam int LINE_BITS = 512;
  localparam int LINE_BYTES = 64;
  localparam int SECTOR_BITS = 256;
  localparam int BLOCK_TAG_BITS = 30;
  localparam int BLOCK_ADDR_BITS = 32;
  localparam int ENTRIES = 16;
  localparam int ENTRY_BITS = 4;

  // block codes as stored in the metadata
  localparam logic [2:0] CODE_RAW = 3'd0;
  localparam logic [2:0] CODE_ZERO = 3'd1;
  localparam logic [2:0] CODE_CONST = 3'd2;
  localparam logic [2:0] CODE_DELTA8 = 3'd3;
  localparam logic [2:0] CODE_DELTA16 = 3'd4;

  // AXI transaction IDs
  localparam logic [3:0] ID_SECTOR_WRITE = 4'd0;
  localparam logic [3:0] ID_META_WRITE = 4'd1;
  localparam logic [3:0] ID_FILL_READ = 4'd2;
  localparam logic [3:0] ID_META_READ = 4'd3;

endpackage
