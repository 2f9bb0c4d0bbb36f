// Pixel and stall counters per partition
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

  // clear wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count <= '0;
      out_count <= '0;
      stall_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (clear[p]) begin
          in_count[p] <= 32'd0;
          out_count[p] <= 32'd0;
          stall_count[p] <= 32'd0;
        end else begin
          in_count[p] <= in_count[p] + {31'd0, in_pixel[p]};
          out_count[p] <= out_count[p] + {31'd0, out_pixel[p]};
          stall_count[p] <= stall_count[p] + {31'd0, stall[p]};
        end
      end
    end
  end

endmodule
