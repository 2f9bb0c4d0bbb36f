// Simulation model of fakeram7_256x256: registered read, plain write
module fakeram7_256x256 (
  output reg  [256-1:0] rd_out,
  input  wire [8-1:0] addr_in,
  input  wire          we_in,
  input  wire [256-1:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [256-1:0] mem [0:256-1];

  // The kit's model ORs the write data into the old word; the macro overwrites it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
