// Stripe distribution to one partition
//
// We read staged words from the partition's IN queue into a three-word FIFO
// and send one pixel a cycle from its head while credits last. Counters follow
// the position in the stripe (22 words a row, H rows a stripe) and keep the
// frame-edge clamp limits for the next pixel in registers, so the radius of a
// pixel only meets a 3-bit minimum on its way to the link flops. Reads are
// requested as soon as the FIFO has room for one more word, counting the word
// in flight, so a two-pixel row-end word never leaves the partition waiting.
module vbe_dist
  import vbe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // IN queue
  input  logic [7:0]   write_ptr,
  output logic [7:0]   read_ptr,
  output logic         read_request,
  output logic [6:0]   read_addr,
  input  logic         read_grant,
  input  logic [255:0] read_data,
  output logic         queue_not_empty,

  // stripe index queue in vbe_gather
  output logic         stripe_push,
  output logic [5:0]   stripe_index,
  input  logic         stripe_queue_full,

  // partition input link
  output logic         pix_in_valid,
  output logic [27:0]  pix_in_data,
  output logic         pix_in_stripe_start,
  output logic         pix_in_row_end,
  output logic         pix_in_stripe_end,
  input  logic         pix_in_credit,

  // status
  output logic         busy,
  output logic         stall
);

  localparam int WORD_DEPTH = 3;
  localparam int ROW_WORDS = (STRIPE_IN + 7) / 8;
  localparam int LAST_LANE = STRIPE_IN - 8 * (ROW_WORDS - 1) - 1;
  localparam int START_WAIT = 8;

  // startup wait
  logic [3:0] wait_count;
  logic       started;

  assign started = (wait_count == 4'(START_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 4'd0;
    end else if (!started) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // word FIFO
  // The pointers are one-hot, so the head is an AND-OR of the three entries
  // instead of a multiplexer on each of the 193 bits.
  logic                          word_push;
  logic                          word_pop;
  logic [WORD_DEPTH-1:0]         word_write_select;
  logic [WORD_DEPTH-1:0]         word_read_select;
  logic [WORD_DEPTH-1:0][192:0]  word_entries;
  logic [192:0]                  head;
  logic                          word_empty;
  logic [1:0]                    word_count;
  logic                          in_flight;

  assign word_push = in_flight;

  for (genvar entry = 0; entry < WORD_DEPTH; entry++) begin : g_word
    logic word_clk;

    vbe_clock_gate u_gate (
      .clk     (clk),
      .enable  (word_push && word_write_select[entry]),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_entries[entry] <= {read_data[193], read_data[191:0]};
    end
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < WORD_DEPTH; entry++) begin
      head = head | (word_entries[entry] & {193{word_read_select[entry]}});
    end
  end

  assign word_empty = (word_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write_select <= WORD_DEPTH'(1);
      word_read_select <= WORD_DEPTH'(1);
      word_count <= 2'd0;
    end else begin
      if (word_push) begin
        word_write_select <= {word_write_select[WORD_DEPTH-2:0], word_write_select[WORD_DEPTH-1]};
      end
      if (word_pop) begin
        word_read_select <= {word_read_select[WORD_DEPTH-2:0], word_read_select[WORD_DEPTH-1]};
      end
      word_count <= word_count + 2'(word_push) - 2'(word_pop);
    end
  end

  // queue reads
  logic [7:0] read_ptr_next;
  logic       more_words;
  logic [2:0] words_after;
  logic       room;

  assign queue_not_empty = (write_ptr != read_ptr);
  assign read_ptr_next = read_ptr + {7'd0, read_grant};
  assign more_words = (write_ptr != read_ptr_next);
  assign words_after = {1'b0, word_count} + {2'd0, in_flight} + {2'd0, read_grant} - {2'd0, word_pop};
  assign room = (words_after < 3'(WORD_DEPTH));
  assign read_addr = read_ptr[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= 8'd0;
      read_request <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      read_ptr <= read_ptr_next;
      in_flight <= read_grant;
      if (read_request && !read_grant) begin
        read_request <= 1'b1;
      end else begin
        read_request <= more_words && room;
      end
    end
  end

  // Stripe parameters arrive with the first word of a stripe. The derived
  // limits are computed a cycle later, and that word waits for them.
  logic [5:0]  next_index;
  logic [13:0] next_width;
  logic [12:0] next_height;
  logic        params_fresh;
  logic [15:0] right_span;
  logic [8:0]  next_right_base;
  logic [4:0]  next_left_base;
  logic [12:0] next_last_row;

  always_ff @(posedge clk) begin
    if (in_flight && read_data[193]) begin
      next_index <= read_data[199:194];
      next_width <= read_data[213:200];
      next_height <= read_data[226:214];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params_fresh <= 1'b0;
    end else begin
      params_fresh <= in_flight && read_data[193];
    end
  end

  // right_span is the distance from s = 0 to the frame's right edge plus one
  assign right_span = {2'b00, next_width} + 16'd20 - {3'd0, next_index, 7'd0};

  always_ff @(posedge clk) begin
    next_left_base <= (next_index == 6'd0) ? 5'(APRON) : 5'd0;
    if (right_span[15]) begin
      next_right_base <= 9'h1FF;
    end else if (right_span > 16'(STRIPE_IN - 1)) begin
      next_right_base <= 9'(STRIPE_IN - 1);
    end else begin
      next_right_base <= right_span[8:0];
    end
    next_last_row <= next_height - 13'd1;
  end

  // send decision
  logic [3:0]  credits;
  logic [2:0]  lane;
  logic [4:0]  word_index;
  logic        stripe_first;
  logic        last_in_row;
  logic        last_in_word;
  logic        send;
  logic [23:0] pixel;

  assign stripe_first = head[192] && (lane == 3'd0);
  assign last_in_row = (word_index == 5'(ROW_WORDS - 1)) && (lane == 3'(LAST_LANE));
  assign last_in_word = last_in_row || (lane == 3'd7);
  assign send = started && !word_empty && (credits != 4'd0)
             && !(stripe_first && (stripe_queue_full || params_fresh));
  assign word_pop = send && last_in_word;
  assign pixel = head[24*lane +: 24];

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(PART_IN_DEPTH);
    end else begin
      credits <= credits - {3'd0, send} + {3'd0, pix_in_credit};
    end
  end

  // position and clamp limits for the next pixel
  logic [8:0]  left;
  logic [8:0]  right;
  logic [8:0]  left_next;
  logic [8:0]  right_next;
  logic [8:0]  left_base;
  logic [8:0]  right_base;
  logic [12:0] row;
  logic [12:0] rows_left;
  logic [2:0]  horizontal_limit;
  logic [2:0]  vertical_limit;
  logic        last_row;

  assign last_row = (rows_left == 13'd0);

  always_comb begin
    if (stripe_first) begin
      left_next = 9'd1 - {4'd0, next_left_base};
      right_next = next_right_base - 9'd1;
    end else if (last_in_row) begin
      left_next = 9'd0 - {4'd0, left_base[4:0]};
      right_next = right_base;
    end else begin
      left_next = left + 9'd1;
      right_next = right - 9'd1;
    end
  end

  function automatic logic [2:0] limit(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] smaller;
    smaller = ($signed(a) < $signed(b)) ? a : b;
    if (smaller[8]) begin
      return 3'd0;
    end else if (smaller > 9'd7) begin
      return 3'd7;
    end else begin
      return smaller[2:0];
    end
  endfunction

  function automatic logic [2:0] limit_rows(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] smaller;
    smaller = (a < b) ? a : b;
    return (smaller > 13'd7) ? 3'd7 : smaller[2:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 3'd0;
      word_index <= 5'd0;
      left <= 9'd0;
      right <= 9'd0;
      left_base <= 9'd0;
      right_base <= 9'd0;
      row <= 13'd0;
      rows_left <= 13'd0;
      horizontal_limit <= 3'd0;
      vertical_limit <= 3'd0;
    end else if (send) begin
      lane <= last_in_word ? 3'd0 : lane + 3'd1;
      if (last_in_row) begin
        word_index <= 5'd0;
      end else if (last_in_word) begin
        word_index <= word_index + 5'd1;
      end
      left <= left_next;
      right <= right_next;
      horizontal_limit <= limit(left_next, right_next);
      if (stripe_first) begin
        left_base <= {4'd0, next_left_base};
        right_base <= next_right_base;
        row <= 13'd0;
        rows_left <= next_last_row;
      end
      if (last_in_row) begin
        if (last_row) begin
          row <= 13'd0;
          vertical_limit <= 3'd0;
        end else begin
          row <= row + 13'd1;
          rows_left <= rows_left - 13'd1;
          vertical_limit <= limit_rows(row + 13'd1, rows_left - 13'd1);
        end
      end
    end
  end

  // link flops
  logic [3:0] radius;
  logic [3:0] horizontal_radius;
  logic [3:0] vertical_radius;

  assign radius = pixel[23:20];
  assign horizontal_radius = (radius < {1'b0, horizontal_limit}) ? radius : {1'b0, horizontal_limit};
  assign vertical_radius = (radius < {1'b0, vertical_limit}) ? radius : {1'b0, vertical_limit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_in_valid <= 1'b0;
      pix_in_stripe_start <= 1'b0;
      pix_in_row_end <= 1'b0;
      pix_in_stripe_end <= 1'b0;
      stripe_push <= 1'b0;
      stall <= 1'b0;
    end else begin
      pix_in_valid <= send;
      pix_in_stripe_start <= send && stripe_first;
      pix_in_row_end <= send && last_in_row;
      pix_in_stripe_end <= send && last_in_row && last_row;
      stripe_push <= send && stripe_first;
      stall <= started && !word_empty && (credits == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pix_in_data <= {vertical_radius, horizontal_radius, pixel[19:0]};
    end
    if (send && stripe_first) begin
      stripe_index <= next_index;
    end
  end

  assign busy = !word_empty || in_flight || pix_in_valid;

endmodule
