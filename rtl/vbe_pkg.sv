// Shetland-VBE sizes
package vbe_pkg;

  // window and stripe geometry
  localparam int MAX_WINDOW = 15;
  localparam int REACH = (MAX_WINDOW - 1) / 2;
  localparam int APRON = 3 * REACH;
  localparam int STRIPE_OUT = 128;
  localparam int STRIPE_IN = STRIPE_OUT + 2 * APRON;
  localparam int RING_ROWS = 16;

  // data widths
  localparam int PIX_W = 10;
  localparam int RADIUS_W = 4;
  localparam int SUM_W = $clog2(MAX_WINDOW * 1023 + 1);
  localparam int LINK_IN_W = 2 * PIX_W + 2 * RADIUS_W;
  localparam int LINK_OUT_W = 2 * PIX_W;

  // partition link credits
  localparam int PART_IN_DEPTH = 12;
  localparam int PART_OUT_CREDITS = 16;

  // frame limits
  localparam int WIDTH_W = 14;
  localparam int HEIGHT_W = 13;
  localparam int MIN_HEIGHT = 16;

endpackage
