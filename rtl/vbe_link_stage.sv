// Retiming register on every signal of one partition link
module vbe_link_stage (
  input  logic        clk,

  // top side
  input  logic        top_rst_n,
  input  logic        top_pix_in_valid,
  input  logic [27:0] top_pix_in_data,
  input  logic        top_pix_in_stripe_start,
  input  logic        top_pix_in_row_end,
  input  logic        top_pix_in_stripe_end,
  output logic        top_pix_in_credit,
  output logic        top_pix_out_valid,
  output logic [19:0] top_pix_out_data,
  output logic        top_pix_out_stripe_start,
  output logic        top_pix_out_row_end,
  output logic        top_pix_out_stripe_end,
  input  logic        top_pix_out_credit,
  output logic        top_busy,

  // partition side
  output logic        part_rst_n,
  output logic        part_pix_in_valid,
  output logic [27:0] part_pix_in_data,
  output logic        part_pix_in_stripe_start,
  output logic        part_pix_in_row_end,
  output logic        part_pix_in_stripe_end,
  input  logic        part_pix_in_credit,
  input  logic        part_pix_out_valid,
  input  logic [19:0] part_pix_out_data,
  input  logic        part_pix_out_stripe_start,
  input  logic        part_pix_out_row_end,
  input  logic        part_pix_out_stripe_end,
  output logic        part_pix_out_credit,
  input  logic        part_busy
);

  // No reset here: every flop follows a driver that is itself held in reset
  // for at least the reset length, so the stage flushes to idle values.

  // toward the partition
  always_ff @(posedge clk) begin
    part_rst_n <= top_rst_n;
    part_pix_in_valid <= top_pix_in_valid;
    part_pix_in_data <= top_pix_in_data;
    part_pix_in_stripe_start <= top_pix_in_stripe_start;
    part_pix_in_row_end <= top_pix_in_row_end;
    part_pix_in_stripe_end <= top_pix_in_stripe_end;
    part_pix_out_credit <= top_pix_out_credit;
  end

  // toward the top
  always_ff @(posedge clk) begin
    top_pix_in_credit <= part_pix_in_credit;
    top_pix_out_valid <= part_pix_out_valid;
    top_pix_out_data <= part_pix_out_data;
    top_pix_out_stripe_start <= part_pix_out_stripe_start;
    top_pix_out_row_end <= part_pix_out_row_end;
    top_pix_out_stripe_end <= part_pix_out_stripe_end;
    top_busy <= part_busy;
  end

endmodule
