// Input queue of a horizontal stage, with a registered credit per entry popped
module vbe_hbox_queue
  import vbe_pkg::*;
#(
  parameter int DEPTH = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push_valid,
  input  logic [LINK_IN_W-1:0] push_data,
  input  logic                 push_stripe_start,
  input  logic                 push_row_end,
  input  logic                 push_stripe_end,
  output logic                 push_credit,

  output logic                 head_valid,
  output logic [LINK_IN_W-1:0] head_data,
  output logic                 head_stripe_start,
  output logic                 head_row_end,
  output logic                 head_stripe_end,
  input  logic                 pop
);

  logic                     empty;
  logic [LINK_IN_W+2:0]     head;

  vbe_fifo #(
    .WIDTH (LINK_IN_W + 3),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push_valid),
    .push_data ({push_stripe_end, push_row_end, push_stripe_start, push_data}),
    .pop       (pop),
    .pop_data  (head),
    .empty     (empty),
    .full      (),
    .count     ()
  );

  assign head_valid = !empty;
  assign {head_stripe_end, head_row_end, head_stripe_start, head_data} = head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_credit <= 1'b0;
    end else begin
      push_credit <= pop;
    end
  end

endmodule
