// ECO 1 logic for the released vbe_top database, in terms of its own nets
//
// Each input is a net of the release 1.0 netlist, named in the ECO script
// with the polarity given by its suffix: _n inputs are the QN of the
// release's flops or active-low copies. The outputs replace the D inputs of
// the read data flops for ID bits 1:0 and STATUS bits 15:12. The
// register names follow those that synthesis gives the patched RTL.
module vbe_top_eco1_logic (
  input  logic        core_clk,
  input  logic        core_load_clk,
  input  logic        h_load_clk,

  // receiver port registers and core reset
  input  logic        in_valid_n,
  input  logic        in_last_n,
  input  logic        in_first_n,
  input  logic [1:0]  in_dest_n,
  input  logic        core_reset,

  // handshake, core side
  input  logic        req_synced_n,
  input  logic        ack_n,
  input  logic        core_rst_q_n,
  input  logic [3:0]  data_clear_n,

  // hclk reset, both polarities of the release's copies
  input  logic        h_reset,
  input  logic        h_rst_n,

  // AHB address phase
  input  logic        hsel,
  input  logic        hready,
  input  logic        htrans_1,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic        ready_q_n,

  // read data flops, release 1.0 next state and ECO 1 next state
  input  logic [1:0]  rdata_id_d,
  input  logic [3:0]  rdata_status_d,
  output logic [1:0]  rdata_id_next,
  output logic [3:0]  rdata_status_next
);

  localparam int ROW_BEATS = 22;

  logic       in_valid;
  logic       in_last;
  logic       first_beat;
  logic [1:0] in_dest;

  assign in_valid = !in_valid_n;
  assign in_last = !in_last_n;
  assign first_beat = !in_first_n;
  assign in_dest = ~in_dest_n;

  // row length check
  logic [3:0][4:0] row_beat;
  logic [3:0]      length_error;
  logic [3:0]      length_clear;
  logic            capture;
  logic [4:0]      beat_index;
  logic            row_end;
  logic            length_mismatch;

  assign capture = (req_synced_n != ack_n) && !core_rst_q_n;
  assign length_clear = capture ? ~data_clear_n : 4'h0;
  assign beat_index = first_beat ? 5'd0 : row_beat[in_dest];
  assign row_end = (beat_index == 5'(ROW_BEATS - 1));
  assign length_mismatch = in_valid && ((in_last != row_end) || (first_beat && (row_beat[in_dest] != 5'd0)));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      row_beat <= '0;
      length_error <= 4'h0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (in_valid && (in_dest == 2'(d))) begin
          row_beat[d] <= (in_last || row_end) ? 5'd0 : beat_index + 5'd1;
        end
        length_error[d] <= (length_error[d] && !length_clear[d])
                        || (length_mismatch && (in_dest == 2'(d)));
      end
    end
  end

  // snapshot bits 399:396, each on its side's gated load clock
  logic [3:0] status_core;
  logic [3:0] status_h;

  always_ff @(posedge core_load_clk) begin
    status_core <= core_rst_q_n ? 4'h0 : length_error;
  end

  always_ff @(posedge h_load_clk) begin
    status_h <= h_reset ? 4'h0 : status_core;
  end

  // ID and STATUS reads
  // The address decode reads the AHB inputs alone, in a module of its own
  // that synthesis keeps apart, so that it sits beside the release's own
  // decode at the input buffers on the west edge. Its two selects are
  // carried to the slave, where the reset and the slave's ready flop join
  // them.
  logic status_select;
  logic id_select;
  logic status_read;
  logic id_read;

  vbe_top_eco1_decode u_decode (
    .hsel, .hready, .htrans_1, .hwrite, .hsize, .haddr,
    .status_select, .id_select
  );

  assign status_read = status_select && h_rst_n && !ready_q_n;
  assign id_read = id_select && h_rst_n && !ready_q_n;

  assign rdata_id_next = {rdata_id_d[1] || id_read, rdata_id_d[0] && !id_read};
  assign rdata_status_next = rdata_status_d | (status_read ? status_h : 4'h0);

endmodule

// AHB address phase decode of the two words that ECO 1 changes: STATUS
// (offset 0x008) and ID (offset 0x000), word reads only
module vbe_top_eco1_decode (
  input  logic        hsel,
  input  logic        hready,
  input  logic        htrans_1,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  output logic        status_select,
  output logic        id_select
);

  logic address_word;

  assign address_word = hsel && hready && htrans_1 && !hwrite
                     && (hsize == 3'b010) && (haddr[11:4] == 8'h00) && (haddr[2:0] == 3'b000);
  assign status_select = address_word && haddr[3];
  assign id_select = address_word && !haddr[3];

endmodule
