module cwa_retire_path (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ret_valid,
  input  logic [1:0] ret_bank,
  input  logic [3:0] ret_entry,
  output logic [3:0] bank_ret_valid,
  output logic [3:0] bank_ret_entry
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ret_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_ret_valid[b] <= ret_valid & ({ret_bank[0], ret_bank[1]} == b[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      bank_ret_entry <= ret_entry;
    end
  end

endmodule
