// Vertical box stage
//
// We keep the last 16 input rows in four single-port banks, two pixels a word
// and word column w in bank w mod 4, and a running sum per column in a 1R1W
// register file that also queues the radii of the rows ahead of the centre,
// which trails the input by 7 rows. Each column is issued as one operation,
// plus one for every tap beyond two when its radius steps by more than one, and
// reads its taps from its pair's bank while the pair owns it. After a stripe's
// last row we run 7 more rows from the ring alone, then take the next stripe.
module vbe_vbox
  import vbe_pkg::*;
#(
  parameter int IN_DEPTH = 16,
  parameter int OUT_CREDITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic        in_stripe_start,
  input  logic        in_row_end,
  input  logic        in_stripe_end,
  output logic        in_credit,
  output logic        out_valid,
  output logic [23:0] out_data,
  output logic        out_stripe_start,
  output logic        out_row_end,
  output logic        out_stripe_end,
  input  logic        out_credit
);

  localparam int PIXEL_W = 2 * PIX_W;
  localparam int CREDIT_W = $clog2(OUT_CREDITS + 1);
  localparam int SCHED_DEPTH = 4;
  localparam int SCHED_W = 2 * SUM_W + 8 * RADIUS_W;
  localparam int OPS = 7;

  typedef struct packed {
    logic                  first_op;
    logic                  last_op;
    logic                  odd;
    logic [6:0]            column;
    logic [3:0]            slot;
    logic                  has_pixel;
    logic                  has_output;
    logic                  first_row;
    logic                  stripe_start;
    logic                  row_end;
    logic                  stripe_end;
    logic [RADIUS_W-1:0]   radius;
    logic [2*SUM_W-1:0]    sums;
    logic [2*PIXEL_W-1:0]  pair;
    logic [6*RADIUS_W-1:0] radii_ahead;
    logic [RADIUS_W-1:0]   radius_in;
  } op_t;

  typedef struct packed {
    logic       valid;
    logic       subtract;
    logic       from_input;
    logic [1:0] bank;
  } tag_t;

  // input FIFO
  // Rows and stripes are framed by the stage's own counters, so only the
  // stripe end travels with a pixel.
  logic                  in_empty;
  logic                  in_pop;
  logic [24:0]           in_head;
  logic [PIXEL_W-1:0]    in_pixel;
  logic [RADIUS_W-1:0]   in_radius;
  logic                  in_last_of_stripe;

  vbe_fifo #(
    .WIDTH (25),
    .DEPTH (IN_DEPTH)
  ) u_in_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data ({in_stripe_end, in_data}),
    .pop       (in_pop),
    .pop_data  (in_head),
    .empty     (in_empty),
    .full      (),
    .count     ()
  );

  assign in_pixel = in_head[PIXEL_W-1:0];
  assign in_radius = in_head[23:20];
  assign in_last_of_stripe = in_head[24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= in_pop;
    end
  end

  // column word prefetch
  // A column's word holds its luma sum (13:0), chroma sum (27:14), the radius
  // of its last centre row (31:28) and the radii of the seven rows after it.
  // Words are read up to five columns ahead of issue, far from their own
  // write-back, so the register file never sees one address on both ports.
  logic [6:0]          prefetch_column;
  logic                prefetch_read;
  logic                rf_data_due;
  logic                rf_capture_valid;
  logic [63:0]         rf_read_data;
  logic [SCHED_W-1:0]  rf_capture;
  logic                rf_capture_clk;
  logic                sched_pop;
  logic [SCHED_W-1:0]  sched_head;
  logic                sched_empty;
  logic [$clog2(SCHED_DEPTH+1)-1:0] sched_count;
  logic                rf_write;
  logic [6:0]          write_column;
  logic [63:0]         rf_write_data;

  assign prefetch_read = ({1'b0, sched_count} + {3'b0, rf_data_due} + {3'b0, rf_capture_valid}) < 4'(SCHED_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_column <= '0;
      rf_data_due <= 1'b0;
      rf_capture_valid <= 1'b0;
    end else begin
      if (prefetch_read) begin
        prefetch_column <= prefetch_column + 7'd1;
      end
      rf_data_due <= prefetch_read;
      rf_capture_valid <= rf_data_due;
    end
  end

  vbe_rf_128x64 u_sums (
    .clk          (clk),
    .read_enable  (prefetch_read),
    .read_addr    (prefetch_column),
    .read_data    (rf_read_data),
    .write_enable (rf_write),
    .write_addr   (write_column),
    .write_data   (rf_write_data)
  );

  vbe_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (rf_data_due),
    .scan_en (scan_en),
    .gclk    (rf_capture_clk)
  );

  always_ff @(posedge rf_capture_clk) begin
    rf_capture <= rf_read_data[SCHED_W-1:0];
  end

  vbe_fifo #(
    .WIDTH (SCHED_W),
    .DEPTH (SCHED_DEPTH)
  ) u_sched_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rf_capture_valid),
    .push_data (rf_capture),
    .pop       (sched_pop),
    .pop_data  (sched_head),
    .empty     (sched_empty),
    .full      (),
    .count     (sched_count)
  );

  // column decode
  // The window steps of the next column are decoded from the schedule FIFO a
  // cycle ahead, which keeps the arithmetic out of the issue and read paths.
  typedef struct packed {
    logic [2*SUM_W-1:0]    sums;
    logic [RADIUS_W-1:0]   radius;
    logic [6*RADIUS_W-1:0] radii_ahead;
    logic signed [4:0]     top_row;
    logic [3:0]            top_count;
    logic                  top_subtract;
    logic signed [4:0]     bottom_row;
    logic [3:0]            bottom_count;
    logic                  bottom_subtract;
    logic [3:0]            extra_ops;
  } column_t;

  column_t           decoded;
  logic              start_column;
  column_t           next_column;
  logic              next_valid;
  logic [RADIUS_W-1:0] radius_prev;
  logic signed [5:0] top_new;
  logic signed [5:0] top_old;
  logic signed [5:0] bottom_new;
  logic signed [5:0] bottom_old;
  logic signed [5:0] top_delta;
  logic signed [5:0] bottom_delta;
  logic [4:0]        column_taps;

  assign radius_prev = sched_head[2*SUM_W +: RADIUS_W];

  always_comb begin
    decoded.sums = sched_head[2*SUM_W-1:0];
    decoded.radius = sched_head[2*SUM_W+RADIUS_W +: RADIUS_W];
    decoded.radii_ahead = sched_head[SCHED_W-1:2*SUM_W+2*RADIUS_W];

    top_new = $signed({2'b00, decoded.radius});
    top_old = $signed({2'b00, radius_prev}) - 6'sd1;
    bottom_new = -$signed({2'b00, decoded.radius});
    bottom_old = -6'sd1 - $signed({2'b00, radius_prev});
    top_delta = top_new - top_old;
    bottom_delta = bottom_new - bottom_old;

    // top edge walks down, bottom edge walks up
    decoded.top_subtract = (top_delta < 0);
    decoded.top_row = (top_delta > 0) ? top_new[4:0] : top_old[4:0];
    decoded.top_count = (top_delta < 0) ? 4'(-top_delta) : 4'(top_delta);
    decoded.bottom_subtract = (bottom_delta > 0);
    decoded.bottom_row = (bottom_delta > 0) ? bottom_old[4:0] : bottom_new[4:0];
    decoded.bottom_count = (bottom_delta < 0) ? 4'(-bottom_delta) : 4'(bottom_delta);

    // two taps in the first operation, one in each further one
    column_taps = {1'b0, decoded.top_count} + {1'b0, decoded.bottom_count};
    decoded.extra_ops = (column_taps > 5'd2) ? 4'(column_taps - 5'd2) : 4'd0;
  end

  assign sched_pop = !sched_empty && (!next_valid || start_column);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (!next_valid || start_column) begin
      next_valid <= !sched_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (sched_pop) begin
      next_column <= decoded;
    end
  end

  // issue state
  logic [6:0]          issue_column;
  logic [3:0]          row_index;
  logic [3:0]          ring_slot;
  logic                flushing;
  logic [2:0]          flush_row;
  logic [3:0]          remaining;
  logic [CREDIT_W-1:0] credits;
  logic                credit_available;
  logic [CREDIT_W-1:0] credits_next;
  logic                continue_column;
  logic [PIXEL_W-1:0]  even_pixel;

  logic                fill_row;
  logic                first_row;
  logic                has_output;
  logic                issue;
  logic                take_credit;

  // Rows 0..6 of a stripe only fill the ring, row 7 starts the sums at centre row 0.
  assign fill_row = !flushing && (row_index < 4'd7);
  assign first_row = !flushing && (row_index == 4'd7);
  assign has_output = !fill_row;

  assign start_column = !continue_column && next_valid && (flushing || !in_empty) &&
                        (!has_output || credit_available);
  assign issue = start_column || continue_column;
  assign in_pop = start_column && !flushing;
  assign take_credit = start_column && has_output;

  // window walk of the issued column
  // Centre row 0 starts from an empty window, adding rows -r..r.
  logic [RADIUS_W-1:0] radius_centre;
  logic signed [4:0]   walk_top_row;
  logic [3:0]          walk_top_count;
  logic                walk_top_subtract;
  logic signed [4:0]   walk_bottom_row;
  logic [3:0]          walk_bottom_count;
  logic                walk_bottom_subtract;
  logic [3:0]          column_extra_ops;

  assign radius_centre = next_column.radius;

  always_comb begin
    walk_top_row = next_column.top_row;
    walk_top_count = next_column.top_count;
    walk_top_subtract = next_column.top_subtract;
    walk_bottom_row = next_column.bottom_row;
    walk_bottom_count = next_column.bottom_count;
    walk_bottom_subtract = next_column.bottom_subtract;
    column_extra_ops = next_column.extra_ops;
    if (fill_row) begin
      walk_top_count = 4'd0;
      walk_bottom_count = 4'd0;
      column_extra_ops = 4'd0;
    end else if (first_row) begin
      walk_top_row = $signed({1'b0, radius_centre});
      walk_top_count = radius_centre + 4'd1;
      walk_top_subtract = 1'b0;
      walk_bottom_row = -$signed({1'b0, radius_centre});
      walk_bottom_count = radius_centre;
      walk_bottom_subtract = 1'b0;
      column_extra_ops = (radius_centre == '0) ? 4'd0 : {radius_centre[2:0], 1'b0} - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_column <= '0;
      row_index <= '0;
      ring_slot <= '0;
      flushing <= 1'b0;
      flush_row <= '0;
      remaining <= '0;
      continue_column <= 1'b0;
    end else if (continue_column) begin
      remaining <= remaining - 4'd1;
      continue_column <= (remaining != 4'd1);
    end else if (start_column) begin
      remaining <= column_extra_ops;
      continue_column <= (column_extra_ops != 4'd0);
      issue_column <= issue_column + 7'd1;
      if (issue_column == 7'd127) begin
        if (flushing && (flush_row == 3'd6)) begin
          flushing <= 1'b0;
          row_index <= '0;
          ring_slot <= '0;
        end else begin
          ring_slot <= ring_slot + 4'd1;
          if (row_index != 4'd8) begin
            row_index <= row_index + 4'd1;
          end
          if (flushing) begin
            flush_row <= flush_row + 3'd1;
          end else if (in_last_of_stripe) begin
            flushing <= 1'b1;
            flush_row <= '0;
          end
        end
      end
    end
  end

  assign credits_next = credits - CREDIT_W'(take_credit) + CREDIT_W'(out_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(OUT_CREDITS);
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= (credits_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop && !issue_column[0]) begin
      even_pixel <= in_pixel;
    end
  end

  // operation pipeline
  // Operations of one column are issued back to back, so a further operation
  // copies the column fields from the operation issued the cycle before.
  op_t  op      [1:OPS];
  logic op_valid [1:OPS];
  op_t  issue_op;

  always_comb begin
    issue_op = op[1];
    issue_op.first_op = start_column;
    issue_op.last_op = start_column ? (column_extra_ops == 4'd0) : (remaining == 4'd1);
    if (start_column) begin
      issue_op.odd = issue_column[0];
      issue_op.column = issue_column;
      issue_op.slot = ring_slot;
      issue_op.has_pixel = !flushing;
      issue_op.has_output = has_output;
      issue_op.first_row = first_row;
      issue_op.stripe_start = first_row && (issue_column == 7'd0);
      issue_op.row_end = (issue_column == 7'd127);
      issue_op.stripe_end = flushing && (flush_row == 3'd6) && (issue_column == 7'd127);
      issue_op.radius = radius_centre;
      issue_op.sums = next_column.sums;
      issue_op.pair = issue_column[0] ? {in_pixel, even_pixel} : {{PIXEL_W{1'b0}}, in_pixel};
      issue_op.radii_ahead = next_column.radii_ahead;
      issue_op.radius_in = flushing ? '0 : in_radius;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= OPS; stage++) begin
        op_valid[stage] <= 1'b0;
      end
    end else begin
      op_valid[1] <= issue;
      for (int stage = 2; stage <= OPS; stage++) begin
        op_valid[stage] <= op_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    op[1] <= issue_op;
    for (int stage = 2; stage <= OPS; stage++) begin
      op[stage] <= op[stage-1];
    end
  end

  op_t stage_3;
  op_t stage_5;
  op_t stage_6;
  op_t stage_7;

  assign stage_3 = op[3];
  assign stage_5 = op[5];
  assign stage_6 = op[6];
  assign stage_7 = op[7];

  // tap walks
  // The even column of a pair starts reading in its issue cycle and the odd one
  // a cycle after its own, which keeps the two walks and the pair's write apart.
  logic       even_valid;
  logic       even_subtract;
  logic       even_from_input;
  logic [1:0] even_bank;
  logic [7:0] even_addr;
  logic       odd_valid;
  logic       odd_subtract;
  logic       odd_from_input;
  logic [1:0] odd_bank;
  logic [7:0] odd_addr;

  vbe_vbox_taps #(
    .IMMEDIATE (1'b1)
  ) u_even_taps (
    .clk                  (clk),
    .rst_n                (rst_n),
    .load                 (start_column && !issue_column[0]),
    .load_top_row         (walk_top_row),
    .load_top_count       (walk_top_count),
    .load_top_subtract    (walk_top_subtract),
    .load_bottom_row      (walk_bottom_row),
    .load_bottom_count    (walk_bottom_count),
    .load_bottom_subtract (walk_bottom_subtract),
    .load_slot            (ring_slot),
    .load_word            (issue_column[6:1]),
    .tap_valid            (even_valid),
    .tap_subtract         (even_subtract),
    .tap_from_input       (even_from_input),
    .tap_bank             (even_bank),
    .tap_addr             (even_addr)
  );

  vbe_vbox_taps #(
    .IMMEDIATE (1'b0)
  ) u_odd_taps (
    .clk                  (clk),
    .rst_n                (rst_n),
    .load                 (start_column && issue_column[0]),
    .load_top_row         (walk_top_row),
    .load_top_count       (walk_top_count),
    .load_top_subtract    (walk_top_subtract),
    .load_bottom_row      (walk_bottom_row),
    .load_bottom_count    (walk_bottom_count),
    .load_bottom_subtract (walk_bottom_subtract),
    .load_slot            (ring_slot),
    .load_word            (issue_column[6:1]),
    .tap_valid            (odd_valid),
    .tap_subtract         (odd_subtract),
    .tap_from_input       (odd_from_input),
    .tap_bank             (odd_bank),
    .tap_addr             (odd_addr)
  );

  // pair write
  // The pair leaves from stage 3 of the odd column's last operation, which
  // reaches the bank the cycle after the odd walk's last read.
  logic       ring_write;
  logic [1:0] ring_write_bank;
  logic [7:0] ring_write_addr;

  assign ring_write = op_valid[3] && stage_3.last_op && stage_3.odd && stage_3.has_pixel;
  assign ring_write_bank = stage_3.column[2:1];
  assign ring_write_addr = {stage_3.slot, stage_3.column[6:3]};

  // bank ports
  logic [3:0]         bank_ce;
  logic [3:0]         bank_we;
  logic [7:0]         bank_addr [4];
  logic [2*PIXEL_W-1:0] bank_wdata;
  logic [63:0]        bank_rdata [4];
  logic [3:0]         bank_fetched;
  logic [3:0]         fetch_clk;
  logic [3:0][2*PIXEL_W-1:0] fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      bank_fetched <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_ce[bank] <= (ring_write && (ring_write_bank == 2'(bank))) ||
                         (even_valid && !even_from_input && (even_bank == 2'(bank))) ||
                         (odd_valid && !odd_from_input && (odd_bank == 2'(bank)));
        bank_we[bank] <= ring_write && (ring_write_bank == 2'(bank));
        bank_fetched[bank] <= bank_ce[bank] && !bank_we[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (ring_write && (ring_write_bank == 2'(bank))) begin
        bank_addr[bank] <= ring_write_addr;
      end else if (even_valid && (even_bank == 2'(bank))) begin
        bank_addr[bank] <= even_addr;
      end else begin
        bank_addr[bank] <= odd_addr;
      end
    end
    if (ring_write) begin
      bank_wdata <= stage_3.pair;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vbe_sram_256x64 u_ring (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata ({{(64-2*PIXEL_W){1'b0}}, bank_wdata}),
      .rdata (bank_rdata[bank])
    );

    vbe_clock_gate u_fetch_gate (
      .clk     (clk),
      .enable  (bank_fetched[bank]),
      .scan_en (scan_en),
      .gclk    (fetch_clk[bank])
    );

    logic [2*PIXEL_W-1:0] fetch_word;

    always_ff @(posedge fetch_clk[bank]) begin
      fetch_word <= bank_rdata[bank][2*PIXEL_W-1:0];
    end

    assign fetch[bank] = fetch_word;
  end

  // tap data
  // Read data reaches the fetch registers three cycles after the walk issued
  // the read. The even walk is one cycle ahead of the odd one, so its data is
  // delayed once more to meet its operations at the select stage.
  tag_t               even_tag [1:5];
  tag_t               odd_tag  [1:4];
  logic [PIXEL_W-1:0] even_data_1;
  logic [PIXEL_W-1:0] even_data_2;
  logic [PIXEL_W-1:0] odd_data_0;
  logic [PIXEL_W-1:0] odd_data_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        even_tag[stage] <= '0;
      end
      for (int stage = 1; stage <= 4; stage++) begin
        odd_tag[stage] <= '0;
      end
    end else begin
      even_tag[1] <= '{even_valid, even_subtract, even_from_input, even_bank};
      odd_tag[1] <= '{odd_valid, odd_subtract, odd_from_input, odd_bank};
      for (int stage = 2; stage <= 5; stage++) begin
        even_tag[stage] <= even_tag[stage-1];
      end
      for (int stage = 2; stage <= 4; stage++) begin
        odd_tag[stage] <= odd_tag[stage-1];
      end
    end
  end

  tag_t even_fetch_tag;
  tag_t even_next_tag;
  tag_t even_first_tag;
  tag_t odd_fetch_tag;
  tag_t odd_first_tag;
  logic [2*PIXEL_W-1:0] even_fetch_word;
  logic [2*PIXEL_W-1:0] odd_fetch_word;

  assign even_fetch_tag = even_tag[3];
  assign even_next_tag = even_tag[4];
  assign even_first_tag = even_tag[5];
  assign odd_fetch_tag = odd_tag[3];
  assign odd_first_tag = odd_tag[4];

  assign even_fetch_word = fetch[even_fetch_tag.bank];
  assign odd_fetch_word = fetch[odd_fetch_tag.bank];
  assign odd_data_0 = odd_fetch_word[2*PIXEL_W-1:PIXEL_W];

  always_ff @(posedge clk) begin
    even_data_1 <= even_fetch_word[PIXEL_W-1:0];
    even_data_2 <= even_data_1;
    odd_data_1 <= odd_data_0;
  end

  // tap select
  tag_t               first_tag;
  tag_t               next_tag;
  logic [PIXEL_W-1:0] first_raw;
  logic [PIXEL_W-1:0] first_data;
  logic [PIXEL_W-1:0] next_data;
  logic [PIXEL_W-1:0] own_pixel;
  logic               use_first;
  logic               use_next;
  logic [SUM_W-1:0]   first_luma;
  logic [SUM_W-1:0]   first_chroma;
  logic [SUM_W-1:0]   next_luma;
  logic [SUM_W-1:0]   next_chroma;

  always_comb begin
    if (stage_5.odd) begin
      first_tag = odd_first_tag;
      first_raw = odd_data_1;
      next_tag = odd_fetch_tag;
      next_data = odd_data_0;
      own_pixel = stage_5.pair[2*PIXEL_W-1:PIXEL_W];
    end else begin
      first_tag = even_first_tag;
      first_raw = even_data_2;
      next_tag = even_next_tag;
      next_data = even_data_1;
      own_pixel = stage_5.pair[PIXEL_W-1:0];
    end
    // an entry tap on the input row comes from the column's own pixel
    first_data = first_tag.from_input ? own_pixel : first_raw;
    use_first = op_valid[5] && stage_5.first_op && first_tag.valid;
    use_next = op_valid[5] && next_tag.valid;
  end

  function automatic logic [SUM_W-1:0] tap_operand(input logic use_tap, input logic subtract,
                                                   input logic [PIX_W-1:0] value);
    logic [SUM_W-1:0] extended;
    extended = {{(SUM_W-PIX_W){1'b0}}, value};
    if (!use_tap) begin
      return '0;
    end
    return subtract ? (~extended + 1'b1) : extended;
  endfunction

  always_ff @(posedge clk) begin
    first_luma <= tap_operand(use_first, first_tag.subtract, first_data[PIX_W-1:0]);
    first_chroma <= tap_operand(use_first, first_tag.subtract, first_data[PIXEL_W-1:PIX_W]);
    next_luma <= tap_operand(use_next, next_tag.subtract, next_data[PIX_W-1:0]);
    next_chroma <= tap_operand(use_next, next_tag.subtract, next_data[PIXEL_W-1:PIX_W]);
  end

  // running sums
  // Sums wrap modulo 2^14, the completed window always fits.
  logic [SUM_W-1:0] start_luma;
  logic [SUM_W-1:0] start_chroma;
  logic [SUM_W-1:0] sum_luma;
  logic [SUM_W-1:0] sum_chroma;
  logic [SUM_W-1:0] column_luma;
  logic [SUM_W-1:0] column_chroma;
  logic [SUM_W-1:0] step_luma;
  logic [SUM_W-1:0] step_chroma;

  always_ff @(posedge clk) begin
    if (stage_5.first_row) begin
      start_luma <= '0;
      start_chroma <= '0;
    end else begin
      start_luma <= stage_5.sums[SUM_W-1:0];
      start_chroma <= stage_5.sums[2*SUM_W-1:SUM_W];
    end
  end

  // Both the column's first update and a further step are formed, then selected.
  assign column_luma = start_luma + first_luma + next_luma;
  assign column_chroma = start_chroma + first_chroma + next_chroma;
  assign step_luma = sum_luma + next_luma;
  assign step_chroma = sum_chroma + next_chroma;

  always_ff @(posedge clk) begin
    if (op_valid[6]) begin
      sum_luma <= stage_6.first_op ? column_luma : step_luma;
      sum_chroma <= stage_6.first_op ? column_chroma : step_chroma;
    end
  end

  // column write-back
  logic column_done;

  assign column_done = op_valid[7] && stage_7.last_op;
  assign rf_write = column_done;
  assign rf_write_data = {{(64-SCHED_W){1'b0}}, stage_7.radius_in, stage_7.radii_ahead, stage_7.radius,
                          sum_chroma, sum_luma};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_column <= '0;
    end else if (column_done) begin
      write_column <= write_column + 7'd1;
    end
  end

  // normalize
  // Flags and the centre radius wait the two normalizer cycles beside the sums.
  typedef struct packed {
    logic                valid;
    logic                stripe_start;
    logic                row_end;
    logic                stripe_end;
    logic [RADIUS_W-1:0] radius;
  } result_t;

  logic [PIX_W-1:0] norm_luma;
  logic [PIX_W-1:0] norm_chroma;
  result_t          result_1;
  result_t          result_2;

  vbe_norm u_norm_luma (
    .clk    (clk),
    .sum    (sum_luma),
    .radius (stage_7.radius[2:0]),
    .result (norm_luma)
  );

  vbe_norm u_norm_chroma (
    .clk    (clk),
    .sum    (sum_chroma),
    .radius (stage_7.radius[2:0]),
    .result (norm_chroma)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_1.valid <= 1'b0;
      result_2.valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      result_1.valid <= column_done && stage_7.has_output;
      result_2.valid <= result_1.valid;
      out_valid <= result_2.valid;
    end
  end

  always_ff @(posedge clk) begin
    result_1.stripe_start <= stage_7.stripe_start;
    result_1.row_end <= stage_7.row_end;
    result_1.stripe_end <= stage_7.stripe_end;
    result_1.radius <= stage_7.radius;
    result_2.stripe_start <= result_1.stripe_start;
    result_2.row_end <= result_1.row_end;
    result_2.stripe_end <= result_1.stripe_end;
    result_2.radius <= result_1.radius;
  end

  // output register
  always_ff @(posedge clk) begin
    out_data <= {result_2.radius, norm_chroma, norm_luma};
    out_stripe_start <= result_2.valid && result_2.stripe_start;
    out_row_end <= result_2.valid && result_2.row_end;
    out_stripe_end <= result_2.valid && result_2.stripe_end;
  end

endmodule
