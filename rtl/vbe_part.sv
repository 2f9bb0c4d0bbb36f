// Filter partition: three horizontal box stages, crop, three vertical box stages
module vbe_part
  import vbe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  pix_in_valid,
  input  logic [LINK_IN_W-1:0]  pix_in_data,
  input  logic                  pix_in_stripe_start,
  input  logic                  pix_in_row_end,
  input  logic                  pix_in_stripe_end,
  output logic                  pix_in_credit,

  output logic                  pix_out_valid,
  output logic [LINK_OUT_W-1:0] pix_out_data,
  output logic                  pix_out_stripe_start,
  output logic                  pix_out_row_end,
  output logic                  pix_out_stripe_end,
  input  logic                  pix_out_credit,

  output logic                  busy,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  localparam int VBOX_W = 2 * PIX_W + RADIUS_W;

  // Credit loop between horizontal stages: tap select register, sum register,
  // two normalizer registers, queue entry, credit register, credit counter,
  // 7 registers, so 9 entries.
  localparam int HBOX_QUEUE_DEPTH = 9;

  // Credit loop into the first vertical stage: tap select register, sum
  // register, two normalizer registers, crop register, queue entry, credit
  // register, crop credit register, credit counter, 9 registers against 16.
  localparam int VBOX_IN_DEPTH = 16;

  logic                           rst_n;
  logic                           out_credit;
  logic                           pin_valid;
  logic                           stripe_entered;

  // horizontal links, index i feeds horizontal stage i
  logic [2:0]                     head_valid;
  logic [2:0][LINK_IN_W-1:0]      head_data;
  logic [2:0]                     head_stripe_start;
  logic [2:0]                     head_row_end;
  logic [2:0]                     head_stripe_end;
  logic [2:0]                     pop;
  logic [2:0]                     hbox_valid;
  logic [2:0][LINK_IN_W-1:0]      hbox_data;
  logic [2:0]                     hbox_stripe_start;
  logic [2:0]                     hbox_row_end;
  logic [2:0]                     hbox_stripe_end;
  logic [2:0]                     hbox_credit;

  // vertical links, index i feeds vertical stage i and index 3 the output
  logic [3:0]                     vbox_valid;
  logic [3:0][VBOX_W-1:0]         vbox_data;
  logic [3:0]                     vbox_stripe_start;
  logic [3:0]                     vbox_row_end;
  logic [3:0]                     vbox_stripe_end;
  logic [3:0]                     vbox_credit;

  assign scan_out = '0;

  // input pins and queue
  vbe_part_in u_in (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .pix_in_valid        (pix_in_valid),
    .pix_in_data         (pix_in_data),
    .pix_in_stripe_start (pix_in_stripe_start),
    .pix_in_row_end      (pix_in_row_end),
    .pix_in_stripe_end   (pix_in_stripe_end),
    .pix_in_credit       (pix_in_credit),
    .pix_out_credit      (pix_out_credit),
    .rst_n               (rst_n),
    .out_credit          (out_credit),
    .pin_valid           (pin_valid),
    .stripe_entered      (stripe_entered),
    .head_valid          (head_valid[0]),
    .head_data           (head_data[0]),
    .head_stripe_start   (head_stripe_start[0]),
    .head_row_end        (head_row_end[0]),
    .head_stripe_end     (head_stripe_end[0]),
    .pop                 (pop[0])
  );

  // horizontal stages
  for (genvar i = 0; i < 3; i++) begin : g_hbox
    vbe_hbox #(
      .OUT_CREDITS ((i < 2) ? HBOX_QUEUE_DEPTH : VBOX_IN_DEPTH)
    ) u_hbox (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .in_valid         (head_valid[i]),
      .in_data          (head_data[i]),
      .in_stripe_start  (head_stripe_start[i]),
      .in_row_end       (head_row_end[i]),
      .in_stripe_end    (head_stripe_end[i]),
      .in_pop           (pop[i]),
      .out_valid        (hbox_valid[i]),
      .out_data         (hbox_data[i]),
      .out_stripe_start (hbox_stripe_start[i]),
      .out_row_end      (hbox_row_end[i]),
      .out_stripe_end   (hbox_stripe_end[i]),
      .out_credit       (hbox_credit[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    vbe_hbox_queue #(
      .DEPTH (HBOX_QUEUE_DEPTH)
    ) u_queue (
      .clk               (core_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .push_valid        (hbox_valid[i]),
      .push_data         (hbox_data[i]),
      .push_stripe_start (hbox_stripe_start[i]),
      .push_row_end      (hbox_row_end[i]),
      .push_stripe_end   (hbox_stripe_end[i]),
      .push_credit       (hbox_credit[i]),
      .head_valid        (head_valid[i + 1]),
      .head_data         (head_data[i + 1]),
      .head_stripe_start (head_stripe_start[i + 1]),
      .head_row_end      (head_row_end[i + 1]),
      .head_stripe_end   (head_stripe_end[i + 1]),
      .pop               (pop[i + 1])
    );
  end

  // crop
  vbe_hcrop u_crop (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .in_valid         (hbox_valid[2]),
    .in_data          (hbox_data[2]),
    .in_stripe_start  (hbox_stripe_start[2]),
    .in_row_end       (hbox_row_end[2]),
    .in_stripe_end    (hbox_stripe_end[2]),
    .in_credit        (hbox_credit[2]),
    .out_valid        (vbox_valid[0]),
    .out_data         (vbox_data[0]),
    .out_stripe_start (vbox_stripe_start[0]),
    .out_row_end      (vbox_row_end[0]),
    .out_stripe_end   (vbox_stripe_end[0]),
    .out_credit       (vbox_credit[0])
  );

  // vertical stages
  for (genvar i = 0; i < 3; i++) begin : g_vbox
    vbe_vbox #(
      .IN_DEPTH    (VBOX_IN_DEPTH),
      .OUT_CREDITS ((i < 2) ? VBOX_IN_DEPTH : PART_OUT_CREDITS)
    ) u_vbox (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .in_valid         (vbox_valid[i]),
      .in_data          (vbox_data[i]),
      .in_stripe_start  (vbox_stripe_start[i]),
      .in_row_end       (vbox_row_end[i]),
      .in_stripe_end    (vbox_stripe_end[i]),
      .in_credit        (vbox_credit[i]),
      .out_valid        (vbox_valid[i + 1]),
      .out_data         (vbox_data[i + 1]),
      .out_stripe_start (vbox_stripe_start[i + 1]),
      .out_row_end      (vbox_row_end[i + 1]),
      .out_stripe_end   (vbox_stripe_end[i + 1]),
      .out_credit       (vbox_credit[i + 1])
    );
  end

  // output queue and pins
  vbe_part_out u_out (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .in_valid             (vbox_valid[3]),
    .in_data              (vbox_data[3]),
    .in_stripe_start      (vbox_stripe_start[3]),
    .in_row_end           (vbox_row_end[3]),
    .in_stripe_end        (vbox_stripe_end[3]),
    .in_credit            (vbox_credit[3]),
    .out_credit           (out_credit),
    .pin_valid            (pin_valid),
    .stripe_entered       (stripe_entered),
    .pix_out_valid        (pix_out_valid),
    .pix_out_data         (pix_out_data),
    .pix_out_stripe_start (pix_out_stripe_start),
    .pix_out_row_end      (pix_out_row_end),
    .pix_out_stripe_end   (pix_out_stripe_end),
    .busy                 (busy)
  );

endmodule
