// Stripe crop between the horizontal and vertical stages
//
// We count the positions of each row from the last horizontal stage and pass
// on positions 21 to 148 without the horizontal radius. A dropped position
// never reaches the first vertical stage, so we return its credit ourselves,
// merged with the credits of that stage and held in a counter when both come
// in one cycle. The stripe-start flag moves from position 0 to position 21.
module vbe_hcrop
  import vbe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic [LINK_IN_W-1:0]        in_data,
  input  logic                        in_stripe_start,
  input  logic                        in_row_end,
  input  logic                        in_stripe_end,
  output logic                        in_credit,

  output logic                        out_valid,
  output logic [2*PIX_W+RADIUS_W-1:0] out_data,
  output logic                        out_stripe_start,
  output logic                        out_row_end,
  output logic                        out_stripe_end,
  input  logic                        out_credit
);

  localparam int POSITION_W = $clog2(STRIPE_IN);

  logic [POSITION_W-1:0] position;
  logic                  keep;
  logic                  start_seen;
  logic                  start_pending;
  logic [4:0]            dropped;
  logic [5:0]            dropped_total;

  // row position
  assign keep = (position >= POSITION_W'(APRON));
  assign start_seen = start_pending || in_stripe_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      start_pending <= 1'b0;
    end else if (in_valid) begin
      position <= in_row_end ? '0 : position + 1'b1;
      start_pending <= start_seen && !keep;
    end
  end

  // kept pixels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_stripe_start <= 1'b0;
      out_row_end <= 1'b0;
      out_stripe_end <= 1'b0;
    end else begin
      out_valid <= in_valid && keep;
      out_stripe_start <= in_valid && keep && start_seen;
      out_row_end <= in_valid && keep && in_row_end;
      out_stripe_end <= in_valid && keep && in_stripe_end;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {in_data[LINK_IN_W-1:2*PIX_W+RADIUS_W], in_data[2*PIX_W-1:0]};
  end

  // credit return
  // At most one credit goes back per cycle, so a dropped position waits in
  // the counter while the vertical stage returns its own.
  assign dropped_total = 6'(dropped) + 6'(in_valid && !keep);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
      in_credit <= 1'b0;
    end else if (out_credit) begin
      dropped <= dropped_total[4:0];
      in_credit <= 1'b1;
    end else if (dropped_total != '0) begin
      dropped <= 5'(dropped_total - 6'd1);
      in_credit <= 1'b1;
    end else begin
      in_credit <= 1'b0;
    end
  end

endmodule
