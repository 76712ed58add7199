module cwa_fill_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_valid,
  input  logic [1:0]   fill_bank,
  input  logic [3:0]   fill_entry,
  input  logic [1:0]   fill_line,
  input  logic [511:0] fill_data,
  input  logic [63:0]  fill_mask,
  output logic [3:0]   fill_stop,
  output logic [3:0]   bank_fill_valid,
  output logic [3:0]   bank_fill_entry,
  output logic [1:0]   bank_fill_line,
  output logic [511:0] bank_fill_data,
  output logic [63:0]  bank_fill_mask,
  output logic         evt_fill
);

  logic [3:0]   near_valid;
  logic [3:0]   near_entry;
  logic [1:0]   near_line;
  logic [511:0] near_data;
  logic [63:0]  near_mask;

  // A fill uses the bank's write slot, so a fill one stage from the bank
  // stops writes to that bank: the write would reach the bank with it.
  assign fill_stop = near_valid;

  // stage beside the codec
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= '0;
      evt_fill <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        near_valid[b] <= fill_valid & ({fill_bank[0], fill_bank[1]} == b[1:0]);
      end
      evt_fill <= fill_valid & (fill_line == 2'd3);
    end
  end

  // The near stage holds a fill for one cycle only, the cycle in which
  // near_valid is set and the stage beside the banks takes it, so it loads in
  // every cycle. The codec's valid, which arrives late from the partition,
  // then drives the valid flags alone and none of the 580 data enables.
  always_ff @(posedge clk) begin
    near_entry <= fill_entry;
    near_line <= fill_line;
    near_data <= fill_data;
    near_mask <= fill_mask;
  end

  // stage beside the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fill_valid <= '0;
    end else begin
      bank_fill_valid <= near_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|near_valid) begin
      bank_fill_entry <= near_entry;
      bank_fill_line <= near_line;
      bank_fill_data <= near_data;
      bank_fill_mask <= near_mask;
    end
  end

endmodule
