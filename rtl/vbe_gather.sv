// Output gather for one partition
//
// Pixels from the partition are registered at our pins and enter a 16-entry
// receive buffer, and every entry that leaves it returns one credit. We pack
// eight pixels into a word, tag it with tlast and tuser, and hold it until
// vbe_axis_tx writes it into the partition's OUT queue. The stripe index of
// each word comes from a small queue that vbe_dist fills at every stripe start.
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

  // pin registers
  // Credit loop, counted register by register: the partition's credit
  // counter, its pin register, the link stage (partitions 0 and 3), our pin
  // register, the receive entry, our credit register, the link stage and the
  // partition's pin register, 8 registers. 8 + 2 = 10 fits in 16 entries.
  logic        pin_valid;
  logic [19:0] pin_data;
  logic        pin_start;
  logic        pin_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pix_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pix_out_data;
    pin_start <= pix_out_stripe_start;
    pin_row_end <= pix_out_row_end;
  end

  // receive buffer
  // Rows are 128 pixels and the buffer holds 16, so entry e always carries
  // lane e mod 8 of a word and the read pointer's low bits are the lane. A
  // stripe start can only sit in entries 0 and 8 and a row end only in
  // entries 7 and 15, and each lane register reads one of two entries.
  logic [3:0]                     receive_write_ptr;
  logic [3:0]                     receive_read_ptr;
  logic [4:0]                     receive_count;
  logic                           receive_empty;
  logic [RECEIVE_DEPTH-1:0][19:0] receive_data;
  logic [1:0]                     receive_start;
  logic [1:0]                     receive_row_end;
  logic                           pixel_pop;

  for (genvar entry = 0; entry < RECEIVE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    vbe_clock_gate u_gate (
      .clk     (clk),
      .enable  (pin_valid && (receive_write_ptr == 4'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      receive_data[entry] <= pin_data;
    end

    if (entry % 8 == 0) begin : g_start
      always_ff @(posedge entry_clk) begin
        receive_start[entry / 8] <= pin_start;
      end
    end

    if (entry % 8 == 7) begin : g_row_end
      always_ff @(posedge entry_clk) begin
        receive_row_end[entry / 8] <= pin_row_end;
      end
    end
  end

  assign receive_empty = (receive_count == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_write_ptr <= 4'd0;
      receive_read_ptr <= 4'd0;
      receive_count <= 5'd0;
    end else begin
      if (pin_valid) begin
        receive_write_ptr <= receive_write_ptr + 4'd1;
      end
      if (pixel_pop) begin
        receive_read_ptr <= receive_read_ptr + 4'd1;
      end
      receive_count <= receive_count + 5'(pin_valid) - 5'(pixel_pop);
    end
  end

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
  logic [7:0][19:0] word_pixels;
  logic [6:0][19:0] lanes;
  logic             word_first;
  logic [5:0]       word_index;
  logic             hold_valid;
  logic             head_start;
  logic             head_row_end;

  assign lane = receive_read_ptr[2:0];
  assign head_start = (lane == 3'd0) && receive_start[receive_read_ptr[3]];
  assign head_row_end = receive_row_end[receive_read_ptr[3]];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      word_pixels[l] = receive_read_ptr[3] ? receive_data[8 + l] : receive_data[l];
    end
  end

  // The eighth pixel goes straight into the hold register, so it waits
  // until the previous word has been written.
  assign pixel_pop = !receive_empty && !(head_start && index_empty) && !((lane == 3'd7) && hold_valid);
  assign index_pop = pixel_pop && head_start;

  for (genvar l = 0; l < 7; l++) begin : g_lane
    logic lane_clk;

    vbe_clock_gate u_gate (
      .clk     (clk),
      .enable  (pixel_pop && (lane == 3'(l))),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lanes[l] <= word_pixels[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_first <= 1'b0;
      word_index <= 6'd0;
    end else if (pixel_pop) begin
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
  logic       hold_load;
  logic       hold_clk;

  assign fill = write_ptr - read_ptr;
  assign write_request = hold_valid && !fill[7];
  assign write_addr = write_ptr[6:0];
  assign hold_load = pixel_pop && (lane == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      write_ptr <= 8'd0;
    end else begin
      if (hold_load) begin
        hold_valid <= 1'b1;
      end else if (write_grant) begin
        hold_valid <= 1'b0;
      end
      if (write_grant) begin
        write_ptr <= write_ptr + 8'd1;
      end
    end
  end

  vbe_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_data <= {word_index, word_first, head_row_end, word_pixels[7], lanes};
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_credit <= 1'b0;
    end else begin
      pix_out_credit <= pixel_pop;
    end
  end

  assign busy = pin_valid || !receive_empty || (lane != 3'd0) || hold_valid;

endmodule
