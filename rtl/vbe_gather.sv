// Output gather for one partition
//
// Pixels from the partition enter a 16-entry receive FIFO, and every entry
// that leaves it returns one credit. We pack eight pixels into a word, tag it
// with tlast and tuser, and hold it until vbe_axis_tx writes it into the
// partition's OUT queue. The stripe index of each word comes from a small
// queue that vbe_dist fills at every stripe start.
module vbe_gather
  import vbe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // partition output link
  input  logic         pix_out_valid,
  input  logic [19:0]  pix_out_data,
  input  logic         pix_out_stripe_start,
  input  logic         pix_out_row_end,
  input  logic         pix_out_stripe_end,
  output logic         pix_out_credit,

  // stripe index queue
  input  logic         stripe_push,
  input  logic [5:0]   stripe_index,
  output logic         stripe_queue_full,

  // OUT queue
  output logic [7:0]   write_ptr,
  input  logic [7:0]   read_ptr,
  output logic         write_request,
  output logic [6:0]   write_addr,
  output logic [167:0] write_data,
  input  logic         write_grant,

  // status
  output logic         busy
);

  localparam int RECEIVE_DEPTH = PART_OUT_CREDITS;
  localparam int INDEX_DEPTH = 4;

  // receive FIFO
  logic        pixel_pop;
  logic [22:0] head;
  logic        receive_empty;
  logic        receive_full;
  logic [4:0]  receive_count;

  vbe_fifo #(
    .WIDTH (23),
    .DEPTH (RECEIVE_DEPTH)
  ) u_receive (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (pix_out_valid),
    .push_data ({pix_out_stripe_end, pix_out_row_end, pix_out_stripe_start, pix_out_data}),
    .pop       (pixel_pop),
    .pop_data  (head),
    .empty     (receive_empty),
    .full      (receive_full),
    .count     (receive_count)
  );

  // stripe index queue
  logic       index_pop;
  logic [5:0] index_head;
  logic       index_empty;
  logic [2:0] index_count;

  vbe_fifo #(
    .WIDTH (6),
    .DEPTH (INDEX_DEPTH)
  ) u_index (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (stripe_push),
    .push_data (stripe_index),
    .pop       (index_pop),
    .pop_data  (index_head),
    .empty     (index_empty),
    .full      (stripe_queue_full),
    .count     (index_count)
  );

  // packing
  logic [2:0]       lane;
  logic [6:0][19:0] lanes;
  logic             word_first;
  logic [5:0]       word_index;
  logic             hold_valid;
  logic             head_start;
  logic             head_row_end;

  assign head_start = head[20];
  assign head_row_end = head[21];

  // The eighth pixel goes straight into the hold register, so it waits
  // until the previous word has been written.
  assign pixel_pop = !receive_empty && !(head_start && index_empty) && !((lane == 3'd7) && hold_valid);
  assign index_pop = pixel_pop && head_start;

  always_ff @(posedge clk) begin
    if (pixel_pop && (lane != 3'd7)) begin
      lanes[lane] <= head[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 3'd0;
      word_first <= 1'b0;
      word_index <= 6'd0;
    end else if (pixel_pop) begin
      lane <= lane + 3'd1;
      if (lane == 3'd0) begin
        word_first <= head_start;
      end
      if (head_start) begin
        word_index <= index_head;
      end
    end
  end

  // hold register and queue write
  logic [7:0] fill;

  assign fill = write_ptr - read_ptr;
  assign write_request = hold_valid && !fill[7];
  assign write_addr = write_ptr[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      write_ptr <= 8'd0;
    end else begin
      if (pixel_pop && (lane == 3'd7)) begin
        hold_valid <= 1'b1;
      end else if (write_grant) begin
        hold_valid <= 1'b0;
      end
      if (write_grant) begin
        write_ptr <= write_ptr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_pop && (lane == 3'd7)) begin
      write_data <= {word_index, word_first, head_row_end, head[19:0], lanes};
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_credit <= 1'b0;
    end else begin
      pix_out_credit <= pixel_pop;
    end
  end

  assign busy = !receive_empty || (lane != 3'd0) || hold_valid;

endmodule
