// Partition output queue, output link sender and busy status
module vbe_part_out
  import vbe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic [2*PIX_W+RADIUS_W-1:0] in_data,
  input  logic                        in_stripe_start,
  input  logic                        in_row_end,
  input  logic                        in_stripe_end,
  output logic                        in_credit,

  input  logic                        out_credit,
  input  logic                        pin_valid,
  input  logic                        stripe_entered,

  output logic                        pix_out_valid,
  output logic [LINK_OUT_W-1:0]       pix_out_data,
  output logic                        pix_out_stripe_start,
  output logic                        pix_out_row_end,
  output logic                        pix_out_stripe_end,
  output logic                        busy
);

  localparam int QUEUE_DEPTH = 16;
  localparam int CREDIT_W = $clog2(PART_OUT_CREDITS + 1);

  logic                  empty;
  logic [LINK_OUT_W+2:0] head;
  logic                  send;
  logic [CREDIT_W-1:0]   credits;
  logic                  stripe_left;
  logic [2:0]            stripes;

  // output queue
  // Credit loop with the last vertical stage: its pipeline from its credit
  // counter to its output register, queue entry, credit register, 12
  // registers with the present vertical stage, so 14 entries at least.
  vbe_fifo #(
    .WIDTH (LINK_OUT_W + 3),
    .DEPTH (QUEUE_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data ({in_stripe_end, in_row_end, in_stripe_start, in_data[LINK_OUT_W-1:0]}),
    .pop       (send),
    .pop_data  (head),
    .empty     (empty),
    .full      (),
    .count     ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= send;
    end
  end

  // output link
  // Credit loop with the top, one link stage each way: pin register, link
  // stage, receive queue entry, its credit register, link stage, pin
  // register, credit counter, 7 registers against 16 credits.
  assign send = !empty && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(PART_OUT_CREDITS);
    end else begin
      credits <= credits + CREDIT_W'(out_credit) - CREDIT_W'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_stripe_start <= 1'b0;
      pix_out_row_end <= 1'b0;
      pix_out_stripe_end <= 1'b0;
    end else begin
      pix_out_valid <= send;
      pix_out_stripe_start <= send && head[LINK_OUT_W];
      pix_out_row_end <= send && head[LINK_OUT_W + 1];
      pix_out_stripe_end <= send && head[LINK_OUT_W + 2];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pix_out_data <= head[LINK_OUT_W-1:0];
    end
  end

  // busy
  // A stripe counts from its first pixel at the input pins until its last
  // pixel is sent, which covers every pixel held in between.
  assign stripe_left = send && head[LINK_OUT_W + 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripes <= '0;
      busy <= 1'b0;
    end else begin
      stripes <= stripes + 3'(stripe_entered) - 3'(stripe_left);
      busy <= (stripes != '0) || pin_valid;
    end
  end

endmodule
