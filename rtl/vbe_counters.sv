// Pixel and stall counters per partition
//
// The events are registered next to the counters first, because the output
// valids arrive straight from the partition pins. Each 32-bit count is split
// into two 16-bit halves. A registered flag says that the low half is all
// ones, so the high half steps on the same edge as the low half wraps and a
// snapshot never sees a half-updated count.
module vbe_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       in_pixel,
  input  logic [3:0]       out_pixel,
  input  logic [3:0]       stall,
  input  logic [3:0]       clear,
  output logic [3:0][31:0] in_count,
  output logic [3:0][31:0] out_count,
  output logic [3:0][31:0] stall_count
);

  // event registers
  logic [11:0] event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {stall, out_pixel, in_pixel};
    end
  end

  // counters, in_count of p at 4*0+p, out_count at 4+p, stall_count at 8+p
  logic [11:0][15:0] low;
  logic [11:0][15:0] high;
  logic [11:0]       low_full;

  // clear wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= '0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        if (clear[i % 4]) begin
          low[i] <= 16'd0;
          high[i] <= 16'd0;
          low_full[i] <= 1'b0;
        end else if (event_q[i]) begin
          low[i] <= low[i] + 16'd1;
          if (low_full[i]) begin
            high[i] <= high[i] + 16'd1;
          end
          low_full[i] <= (low[i] == 16'hFFFE);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      in_count[p] = {high[p], low[p]};
      out_count[p] = {high[4 + p], low[4 + p]};
      stall_count[p] = {high[8 + p], low[8 + p]};
    end
  end

endmodule
