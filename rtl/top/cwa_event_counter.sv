module cwa_event_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic count_up,
  output logic [31:0] count
);

  logic [15:0] high_next;

  // the upper half takes a precomputed increment, so the carry chain is 16 bits long. The increment is one cycle
  // behind the upper half, which changes at most once in 65,536 events.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      high_next <= 16'd1;
    end else begin
      high_next <= count[31:16] + 16'd1;
      if (count_up) begin
        count[15:0] <= count[15:0] + 16'd1;
        if (&count[15:0]) begin
          count[31:16] <= high_next;
        end
      end
    end
  end

endmodule
