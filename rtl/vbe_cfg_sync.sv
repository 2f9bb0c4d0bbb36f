// Configuration and status transfer between hclk and core_clk
//
// A two-phase handshake runs all the time. The hclk side loads the whole
// configuration and toggles req, and the core side copies it, captures a status
// snapshot and toggles ack. When ack comes back, the hclk side takes the
// snapshot and starts the next transfer in the same cycle, so each data register
// only changes while the other side is not sampling it. A reset of either side
// alone is healed by the next transfer.
module vbe_cfg_sync (
  input  logic             scan_en,

  // hclk side
  input  logic             hclk,
  input  logic             h_rst_n,
  input  logic [3:0]       h_enable,
  input  logic [3:0][13:0] h_width,
  input  logic [3:0][12:0] h_height,
  input  logic             h_clear_write,
  input  logic [3:0]       h_clear_bits,
  output logic [395:0]     h_status,

  // core_clk side
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             core_valid,
  output logic [3:0]       core_enable,
  output logic [3:0][13:0] core_width,
  output logic [3:0][12:0] core_height,
  output logic [3:0]       core_counter_clear,
  input  logic [395:0]     core_status
);

  localparam logic [13:0] WIDTH_RESET = 14'd3840;
  localparam logic [12:0] HEIGHT_RESET = 13'd2160;

  // hclk side
  logic             req_q;
  logic             ack_synced;
  logic [3:0]       clear_pending;
  logic [3:0]       data_enable;
  logic [3:0][13:0] data_width;
  logic [3:0][12:0] data_height;
  logic [3:0]       data_clear;
  logic [395:0]     status_h_q;
  logic             launch;

  // core_clk side
  logic             ack_q;
  logic             req_synced;
  logic             capture;
  logic [395:0]     status_core_q;

  vbe_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_synced)
  );

  assign launch = (ack_synced == req_q);

  always_ff @(posedge hclk) begin
    if (!h_rst_n) begin
      req_q <= 1'b0;
      clear_pending <= 4'h0;
    end else begin
      if (launch) begin
        req_q <= !req_q;
      end

      // A clear request rides on the next transfer only.
      clear_pending <= (launch ? 4'h0 : clear_pending) | (h_clear_write ? h_clear_bits : 4'h0);
    end
  end

  // hclk data and snapshot registers
  // The reset goes through the gate enable and an AND on the data, which is
  // cheaper than an enable multiplexer on each of the 512 flops.
  logic h_load;
  logic h_load_clk;

  assign h_load = launch || !h_rst_n;

  vbe_clock_gate u_h_gate (
    .clk     (hclk),
    .enable  (h_load),
    .scan_en (scan_en),
    .gclk    (h_load_clk)
  );

  always_ff @(posedge h_load_clk) begin
    if (!h_rst_n) begin
      data_enable <= 4'h0;
      data_width <= {4{WIDTH_RESET}};
      data_height <= {4{HEIGHT_RESET}};
      data_clear <= 4'h0;
      status_h_q <= '0;
    end else begin
      data_enable <= h_enable;
      data_width <= h_width;
      data_height <= h_height;
      data_clear <= clear_pending;
      status_h_q <= status_core_q;
    end
  end

  assign h_status = status_h_q;

  // core_clk side
  vbe_sync #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .d   (req_q),
    .q   (req_synced)
  );

  // The core reset reaches most of the core flops, so the handshake takes a
  // registered copy of its own to keep it off the snapshot paths. It is kept
  // apart from the equal flops of the partition reset pipelines, which sit
  // beside the partitions.
  logic core_rst_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  assign capture = (req_synced != ack_q) && core_rst_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      ack_q <= 1'b0;
      core_valid <= 1'b0;
    end else if (capture) begin
      ack_q <= !ack_q;
      core_valid <= 1'b1;
    end
  end

  // core copy and snapshot registers
  logic core_load;
  logic core_load_clk;

  assign core_load = capture || !core_rst_q;

  vbe_clock_gate u_core_gate (
    .clk     (core_clk),
    .enable  (core_load),
    .scan_en (scan_en),
    .gclk    (core_load_clk)
  );

  always_ff @(posedge core_load_clk) begin
    if (!core_rst_q) begin
      core_enable <= 4'h0;
      core_width <= {4{WIDTH_RESET}};
      core_height <= {4{HEIGHT_RESET}};
      status_core_q <= '0;
    end else begin
      core_enable <= data_enable;
      core_width <= data_width;
      core_height <= data_height;
      status_core_q <= core_status;
    end
  end

  // Counters clear at the capture edge, so the snapshot holds the last counts.
  assign core_counter_clear = capture ? data_clear : 4'h0;

endmodule
