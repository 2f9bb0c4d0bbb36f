// Partition input pins and the input queue of the first horizontal stage
module vbe_part_in
  import vbe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 pix_in_valid,
  input  logic [LINK_IN_W-1:0] pix_in_data,
  input  logic                 pix_in_stripe_start,
  input  logic                 pix_in_row_end,
  input  logic                 pix_in_stripe_end,
  output logic                 pix_in_credit,
  input  logic                 pix_out_credit,

  output logic                 rst_n,
  output logic                 out_credit,
  output logic                 pin_valid,
  output logic                 stripe_entered,

  output logic                 head_valid,
  output logic [LINK_IN_W-1:0] head_data,
  output logic                 head_stripe_start,
  output logic                 head_row_end,
  output logic                 head_stripe_end,
  input  logic                 pop
);

  logic [LINK_IN_W-1:0] pin_data;
  logic                 pin_stripe_start;
  logic                 pin_row_end;
  logic                 pin_stripe_end;

  // pin registers
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      pin_valid <= pix_in_valid;
      out_credit <= pix_out_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_data <= pix_in_data;
    pin_stripe_start <= pix_in_stripe_start;
    pin_row_end <= pix_in_row_end;
    pin_stripe_end <= pix_in_stripe_end;
  end

  assign stripe_entered = pin_valid && pin_stripe_start;

  // input queue
  // Credit loop with the top, one link stage each way: send register, link
  // stage, pin register, queue entry, credit register, link stage, credit
  // counter, 7 registers, so 9 entries at least.
  vbe_hbox_queue #(
    .DEPTH (PART_IN_DEPTH)
  ) u_queue (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push_valid        (pin_valid),
    .push_data         (pin_data),
    .push_stripe_start (pin_stripe_start),
    .push_row_end      (pin_row_end),
    .push_stripe_end   (pin_stripe_end),
    .push_credit       (pix_in_credit),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_stripe_start (head_stripe_start),
    .head_row_end      (head_row_end),
    .head_stripe_end   (head_stripe_end),
    .pop               (pop)
  );

endmodule
