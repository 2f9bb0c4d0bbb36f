// Box-sum normalization by a rounded reciprocal, two-cycle latency
//
// We multiply the window sum by R = round(65536 / (2 * radius + 1)) and keep
// bits 25:16 after adding half an LSB. The first cycle splits R into five
// 3-bit slices and picks each slice's product from the eight multiples of the
// sum, and the second cycle adds the five products and the rounding constant.
// Radius 0 (R = 65536) bypasses the multiply.
module vbe_norm (
  input  logic        clk,
  input  logic [13:0] sum,
  input  logic [2:0]  radius,
  output logic [9:0]  result
);

  localparam int SLICE_W = 3;
  localparam int SLICES = 5;
  localparam int MULTIPLE_W = 14 + SLICE_W;

  logic [SLICES*SLICE_W-1:0] reciprocal;
  logic [MULTIPLE_W-1:0]     multiple [2**SLICE_W];
  logic [MULTIPLE_W-1:0]     product [SLICES];
  logic [9:0]                bypass_value;
  logic                      bypass;
  logic [26:0]               total;

  // reciprocal table
  always_comb begin
    case (radius)
      3'd1: reciprocal = 15'd21845;
      3'd2: reciprocal = 15'd13107;
      3'd3: reciprocal = 15'd9362;
      3'd4: reciprocal = 15'd7282;
      3'd5: reciprocal = 15'd5958;
      3'd6: reciprocal = 15'd5041;
      3'd7: reciprocal = 15'd4369;
      default: reciprocal = 15'd0;
    endcase
  end

  // multiples of the sum
  // They do not depend on the radius, so their adders run alongside the
  // reciprocal decode and the radius only drives the selects below.
  assign multiple[0] = '0;
  assign multiple[1] = MULTIPLE_W'(sum);
  assign multiple[2] = MULTIPLE_W'(sum) << 1;
  assign multiple[3] = MULTIPLE_W'(sum) + (MULTIPLE_W'(sum) << 1);
  assign multiple[4] = MULTIPLE_W'(sum) << 2;
  assign multiple[5] = MULTIPLE_W'(sum) + (MULTIPLE_W'(sum) << 2);
  assign multiple[6] = multiple[3] << 1;
  assign multiple[7] = (MULTIPLE_W'(sum) << 3) - MULTIPLE_W'(sum);

  // slice products
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      product[i] <= multiple[reciprocal[i*SLICE_W +: SLICE_W]];
    end
    bypass <= (radius == 3'd0);
    bypass_value <= sum[9:0];
  end

  // final add and rounding
  always_comb begin
    total = 27'd32768;
    for (int i = 0; i < SLICES; i++) begin
      total = total + (27'(product[i]) << (i * SLICE_W));
    end
  end

  always_ff @(posedge clk) begin
    result <= bypass ? bypass_value : total[25:16];
  end

endmodule
