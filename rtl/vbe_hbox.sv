// Horizontal box stage
//
// We keep the last 16 pixels (centre minus 8 to centre plus 7) in a flop delay
// line and move a luma sum and two chroma sums (one per component) by one
// position for every pixel accepted. Taps are decoded a cycle ahead into
// one-hot selects, so the loop holds only the four-operand add and the sum
// register. A radius step of d > 1 holds the input for d - 1 extra cycles of
// two taps each. Each input pixel releases the output 7 positions behind it,
// and its row-end flags leave with that output.
module vbe_hbox
  import vbe_pkg::*;
#(
  parameter int OUT_CREDITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [LINK_IN_W-1:0] in_data,
  input  logic                 in_stripe_start,
  input  logic                 in_row_end,
  input  logic                 in_stripe_end,
  output logic                 in_pop,

  output logic                 out_valid,
  output logic [LINK_IN_W-1:0] out_data,
  output logic                 out_stripe_start,
  output logic                 out_row_end,
  output logic                 out_stripe_end,
  input  logic                 out_credit
);

  localparam int TAPS = 2 * REACH + 2;
  localparam int CENTRE = REACH + 1;
  localparam int CREDIT_W = $clog2(OUT_CREDITS + 1);

  typedef struct packed {
    logic [REACH:0]  entry;
    logic [REACH:0]  exit;
    logic [TAPS-1:0] correction;
    logic            negate;
  } taps_t;

  typedef struct packed {
    logic                valid;
    logic [2:0]          radius;
    logic [RADIUS_W-1:0] vertical;
    logic                stripe_start;
    logic                row_end;
    logic                stripe_end;
  } centre_t;

  // Taps that move a window between two radii. Offsets count samples of one
  // component from the centre (scale 1 for luma, 2 for chroma).
  function automatic taps_t plan_taps(
    input logic [2:0] from_radius,
    input logic [2:0] to_radius,
    input logic [2:0] step,
    input logic       first,
    input int         scale
  );
    taps_t plan;
    int    old_radius;
    int    new_radius;
    int    index;
    int    delta;
    int    entry_index;
    int    exit_index;
    int    correction_index;
    logic  entry_on;
    logic  exit_on;
    logic  correction_on;
    old_radius = 32'(from_radius);
    new_radius = 32'(to_radius);
    index = 32'(step);
    delta = new_radius - old_radius;
    entry_on = 1'b0;
    exit_on = 1'b0;
    correction_on = 1'b0;
    entry_index = 0;
    exit_index = 0;
    correction_index = 0;
    plan = '0;
    if (first) begin
      entry_on = (index == 0);
    end else if (index == 0) begin
      entry_on = (delta >= 0);
      entry_index = scale * new_radius;
      exit_on = (delta <= 0);
      exit_index = CENTRE - scale * (old_radius + 1);
      correction_on = (delta != 0);
      correction_index = (delta > 0) ? CENTRE + scale * (new_radius - 1) : CENTRE - scale * old_radius;
      plan.negate = (delta < 0);
    end else if (delta > 0 && index < delta) begin
      entry_on = 1'b1;
      entry_index = scale * (new_radius - 1 - index);
      correction_on = 1'b1;
      correction_index = CENTRE - scale * (old_radius + 1 + index);
    end else if (delta < 0 && index < -delta) begin
      exit_on = 1'b1;
      exit_index = CENTRE + scale * (index - old_radius);
      correction_on = 1'b1;
      correction_index = CENTRE + scale * (new_radius + index);
      plan.negate = 1'b1;
    end
    plan.entry = {{REACH{1'b0}}, entry_on} << entry_index;
    plan.exit = {{REACH{1'b0}}, exit_on} << exit_index;
    plan.correction = {{(TAPS - 1){1'b0}}, correction_on} << correction_index;
    return plan;
  endfunction

  // Cycles a window move needs, at least one
  function automatic logic [2:0] move_cycles(
    input logic [2:0] from_radius,
    input logic [2:0] to_radius,
    input logic       first
  );
    logic [2:0] distance;
    distance = (to_radius > from_radius) ? to_radius - from_radius : from_radius - to_radius;
    return (first || distance == 3'd0) ? 3'd1 : distance;
  endfunction

  // Selected tap value
  function automatic logic [PIX_W-1:0] pick(
    input logic [TAPS-1:0][PIX_W-1:0] line,
    input logic [TAPS-1:0]            select
  );
    logic [PIX_W-1:0] value;
    value = '0;
    for (int i = 0; i < TAPS; i++) begin
      value = value | (line[i] & {PIX_W{select[i]}});
    end
    return value;
  endfunction

  logic [TAPS-1:0][PIX_W-1:0]    luma_line;
  logic [TAPS-1:0][PIX_W-1:0]    chroma_line;
  logic [TAPS-1:0][2:0]          radius_line;
  logic [TAPS-1:0][RADIUS_W-1:0] vertical_line;
  logic [TAPS-1:0]               start_line;
  logic                line_clk;

  logic [3:0]          row_count;
  logic                emit;
  logic [CREDIT_W-1:0] credits;
  logic [2:0]          remaining;
  logic [2:0]          step;

  logic [2:0]          luma_before;
  logic [2:0]          luma_after;
  logic [2:0]          chroma_before;
  logic [2:0]          chroma_after;
  logic                luma_first;
  logic                chroma_first;
  logic [2:0]          luma_cycles;
  logic [2:0]          chroma_cycles;
  logic [2:0]          accept_cycles;
  taps_t               accept_luma;
  taps_t               accept_chroma;

  logic [2:0]          held_luma_before;
  logic [2:0]          held_luma_after;
  logic [2:0]          held_chroma_before;
  logic [2:0]          held_chroma_after;
  taps_t               extra_luma;
  taps_t               extra_chroma;

  taps_t               op_luma;
  taps_t               op_chroma;
  logic                op_luma_first;
  logic                op_chroma_first;
  logic                op_last;

  logic [SUM_W-1:0]    luma_sum;
  logic [SUM_W-1:0]    luma_base;
  logic [SUM_W-1:0]    luma_next;
  logic [SUM_W-1:0]    chroma_update;
  logic [SUM_W-1:0]    chroma_done;
  logic [SUM_W-1:0]    chroma_base;
  logic [SUM_W-1:0]    chroma_next;

  centre_t             centre;
  centre_t             norm_stage1;
  centre_t             norm_stage2;
  logic [PIX_W-1:0]    luma_result;
  logic [PIX_W-1:0]    chroma_result;
  logic [2*RADIUS_W-1:0] out_radii;

  // input acceptance
  assign emit = (row_count >= 4'd7);
  assign in_pop = in_valid && (remaining == 3'd0) && (!emit || credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
    end else if (in_pop) begin
      if (in_row_end) begin
        row_count <= '0;
      end else if (row_count != 4'd9) begin
        row_count <= row_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(OUT_CREDITS);
    end else begin
      credits <= credits + CREDIT_W'(out_credit) - CREDIT_W'(in_pop && emit);
    end
  end

  // delay line
  vbe_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (in_pop),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    luma_line <= {in_data[PIX_W-1:0], luma_line[TAPS-1:1]};
    chroma_line <= {in_data[2*PIX_W-1:PIX_W], chroma_line[TAPS-1:1]};
    radius_line <= {in_data[2*PIX_W+2:2*PIX_W], radius_line[TAPS-1:1]};
    vertical_line <= {in_data[LINK_IN_W-1:2*PIX_W+RADIUS_W], vertical_line[TAPS-1:1]};
    start_line <= {in_stripe_start, start_line[TAPS-1:1]};
  end

  // tap plan of a new centre
  // The line shifts at the same edge, so the new centre is still one place up.
  // The first window of a row, and of each chroma component, is one sample and
  // starts from zero.
  assign luma_before = radius_line[CENTRE];
  assign luma_after = radius_line[CENTRE + 1];
  assign chroma_before = {1'b0, radius_line[CENTRE - 1][2:1]};
  assign chroma_after = {1'b0, luma_after[2:1]};
  assign luma_first = (row_count == 4'd7);
  assign chroma_first = (row_count == 4'd7) || (row_count == 4'd8);

  always_comb begin
    luma_cycles = move_cycles(luma_before, luma_after, luma_first);
    chroma_cycles = move_cycles(chroma_before, chroma_after, chroma_first);
    accept_cycles = (luma_cycles > chroma_cycles) ? luma_cycles : chroma_cycles;
    accept_luma = plan_taps(luma_before, luma_after, 3'd0, luma_first, 1);
    accept_chroma = plan_taps(chroma_before, chroma_after, 3'd0, chroma_first, 2);
  end

  // tap plan of an extra cycle
  assign extra_luma = plan_taps(held_luma_before, held_luma_after, step, 1'b0, 1);
  assign extra_chroma = plan_taps(held_chroma_before, held_chroma_after, step, 1'b0, 2);

  always_ff @(posedge clk) begin
    if (in_pop && emit) begin
      held_luma_before <= luma_first ? luma_after : luma_before;
      held_luma_after <= luma_after;
      held_chroma_before <= chroma_first ? chroma_after : chroma_before;
      held_chroma_after <= chroma_after;
    end
  end

  // update sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      step <= '0;
      op_luma <= '0;
      op_chroma <= '0;
      op_luma_first <= 1'b0;
      op_chroma_first <= 1'b0;
      op_last <= 1'b0;
    end else if (in_pop && emit) begin
      remaining <= accept_cycles - 3'd1;
      step <= 3'd1;
      op_luma <= accept_luma;
      op_chroma <= accept_chroma;
      op_luma_first <= luma_first;
      op_chroma_first <= chroma_first;
      op_last <= (accept_cycles == 3'd1);
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
      step <= step + 3'd1;
      op_luma <= extra_luma;
      op_chroma <= extra_chroma;
      op_luma_first <= 1'b0;
      op_chroma_first <= 1'b0;
      op_last <= (remaining == 3'd1);
    end else begin
      op_luma <= '0;
      op_chroma <= '0;
      op_luma_first <= 1'b0;
      op_chroma_first <= 1'b0;
      op_last <= 1'b0;
    end
  end

  // centre of the current window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre <= '0;
    end else if (in_pop && emit) begin
      centre.valid <= 1'b1;
      centre.radius <= luma_after;
      centre.vertical <= vertical_line[CENTRE + 1];
      centre.stripe_start <= start_line[CENTRE + 1];
      centre.row_end <= in_row_end;
      centre.stripe_end <= in_stripe_end;
    end
  end

  // luma sum
  // Idle cycles add zero, so the sum register needs no enable in its loop.
  assign luma_base = op_luma_first ? '0 : luma_sum;
  assign luma_next = luma_base
                   + SUM_W'(pick(luma_line, {op_luma.entry, {(REACH + 1){1'b0}}}))
                   - SUM_W'(pick(luma_line, {{(REACH + 1){1'b0}}, op_luma.exit}))
                   + (op_luma.negate ? -SUM_W'(pick(luma_line, op_luma.correction))
                                     : SUM_W'(pick(luma_line, op_luma.correction)));

  always_ff @(posedge clk) begin
    luma_sum <= luma_next;
  end

  // chroma sums
  // The two components alternate, so the finished sum moves to chroma_done
  // and the other component's sum comes up for its next update.
  assign chroma_base = op_chroma_first ? '0 : chroma_update;
  assign chroma_next = chroma_base
                     + SUM_W'(pick(chroma_line, {op_chroma.entry, {(REACH + 1){1'b0}}}))
                     - SUM_W'(pick(chroma_line, {{(REACH + 1){1'b0}}, op_chroma.exit}))
                     + (op_chroma.negate ? -SUM_W'(pick(chroma_line, op_chroma.correction))
                                         : SUM_W'(pick(chroma_line, op_chroma.correction)));

  always_ff @(posedge clk) begin
    if (op_last) begin
      chroma_update <= chroma_done;
      chroma_done <= chroma_next;
    end else begin
      chroma_update <= chroma_next;
    end
  end

  // normalization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_stage1 <= '0;
      norm_stage2 <= '0;
    end else begin
      norm_stage1 <= centre;
      norm_stage1.valid <= op_last;
      norm_stage2 <= norm_stage1;
    end
  end

  vbe_norm u_luma_norm (
    .clk    (clk),
    .sum    (luma_sum),
    .radius (norm_stage1.radius),
    .result (luma_result)
  );

  vbe_norm u_chroma_norm (
    .clk    (clk),
    .sum    (chroma_done),
    .radius ({1'b0, norm_stage1.radius[2:1]}),
    .result (chroma_result)
  );

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_stripe_start <= 1'b0;
      out_row_end <= 1'b0;
      out_stripe_end <= 1'b0;
    end else begin
      out_valid <= norm_stage2.valid;
      out_stripe_start <= norm_stage2.valid && norm_stage2.stripe_start;
      out_row_end <= norm_stage2.valid && norm_stage2.row_end;
      out_stripe_end <= norm_stage2.valid && norm_stage2.stripe_end;
    end
  end

  always_ff @(posedge clk) begin
    out_radii <= {norm_stage2.vertical, 1'b0, norm_stage2.radius};
  end

  assign out_data = {out_radii, chroma_result, luma_result};

endmodule
