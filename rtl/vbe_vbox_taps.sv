// Tap walk of one column: top edge rows first, then bottom edge rows
module vbe_vbox_taps #(
  parameter bit IMMEDIATE = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic signed [4:0] load_top_row,
  input  logic [3:0]        load_top_count,
  input  logic              load_top_subtract,
  input  logic signed [4:0] load_bottom_row,
  input  logic [3:0]        load_bottom_count,
  input  logic              load_bottom_subtract,
  input  logic [3:0]        load_slot,
  input  logic [5:0]        load_word,
  output logic              tap_valid,
  output logic              tap_subtract,
  output logic              tap_from_input,
  output logic [1:0]        tap_bank,
  output logic [7:0]        tap_addr
);

  logic signed [4:0] top_row;
  logic [3:0]        top_count;
  logic              top_subtract;
  logic signed [4:0] bottom_row;
  logic [3:0]        bottom_count;
  logic              bottom_subtract;
  logic [3:0]        slot;
  logic [5:0]        word;

  logic signed [4:0] walk_top_row;
  logic [3:0]        walk_top_count;
  logic              walk_top_subtract;
  logic signed [4:0] walk_bottom_row;
  logic [3:0]        walk_bottom_count;
  logic              walk_bottom_subtract;
  logic [3:0]        walk_slot;
  logic [5:0]        walk_word;
  logic              use_top;
  logic              load_use_top;
  logic              state_use_top;
  logic signed [4:0] load_tap_row;
  logic signed [4:0] state_tap_row;
  logic [7:0]        load_tap_addr;
  logic [7:0]        state_tap_addr;

  // With IMMEDIATE the first tap leaves in the load cycle, otherwise one cycle later.
  always_comb begin
    if (IMMEDIATE && load) begin
      walk_top_row = load_top_row;
      walk_top_count = load_top_count;
      walk_top_subtract = load_top_subtract;
      walk_bottom_row = load_bottom_row;
      walk_bottom_count = load_bottom_count;
      walk_bottom_subtract = load_bottom_subtract;
      walk_slot = load_slot;
      walk_word = load_word;
    end else begin
      walk_top_row = top_row;
      walk_top_count = top_count;
      walk_top_subtract = top_subtract;
      walk_bottom_row = bottom_row;
      walk_bottom_count = bottom_count;
      walk_bottom_subtract = bottom_subtract;
      walk_slot = slot;
      walk_word = word;
    end
  end

  // current tap
  // Both candidates are formed before the load select, which arrives late.
  assign load_use_top = (load_top_count != 4'd0);
  assign state_use_top = (top_count != 4'd0);
  assign load_tap_row = load_use_top ? load_top_row : load_bottom_row;
  assign state_tap_row = state_use_top ? top_row : bottom_row;
  assign load_tap_addr = {load_slot + 4'd9 + load_tap_row[3:0], load_word[5:2]};
  assign state_tap_addr = {slot + 4'd9 + state_tap_row[3:0], word[5:2]};

  always_comb begin
    if (IMMEDIATE && load) begin
      use_top = load_use_top;
      tap_valid = load_use_top || (load_bottom_count != 4'd0);
      tap_subtract = load_use_top ? load_top_subtract : load_bottom_subtract;
      tap_from_input = (load_tap_row == 5'sd7);
      tap_bank = load_word[1:0];
      tap_addr = load_tap_addr;
    end else begin
      use_top = state_use_top;
      tap_valid = state_use_top || (bottom_count != 4'd0);
      tap_subtract = state_use_top ? top_subtract : bottom_subtract;
      tap_from_input = (state_tap_row == 5'sd7);
      tap_bank = word[1:0];
      tap_addr = state_tap_addr;
    end
  end

  // next tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_count <= '0;
      bottom_count <= '0;
    end else if (!IMMEDIATE && load) begin
      top_count <= load_top_count;
      bottom_count <= load_bottom_count;
    end else if (use_top) begin
      top_count <= walk_top_count - 4'd1;
      bottom_count <= walk_bottom_count;
    end else if (walk_bottom_count != 4'd0) begin
      top_count <= walk_top_count;
      bottom_count <= walk_bottom_count - 4'd1;
    end else begin
      top_count <= walk_top_count;
      bottom_count <= walk_bottom_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!IMMEDIATE && load) begin
      top_row <= load_top_row;
      top_subtract <= load_top_subtract;
      bottom_row <= load_bottom_row;
      bottom_subtract <= load_bottom_subtract;
      slot <= load_slot;
      word <= load_word;
    end else begin
      top_row <= use_top ? walk_top_row - 5'sd1 : walk_top_row;
      top_subtract <= walk_top_subtract;
      bottom_row <= use_top ? walk_bottom_row : walk_bottom_row + 5'sd1;
      bottom_subtract <= walk_bottom_subtract;
      slot <= walk_slot;
      word <= walk_word;
    end
  end

endmodule
