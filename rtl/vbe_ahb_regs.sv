// AHB-Lite register slave
//
// The response flops (hreadyout, hresp) and hrdata are loaded in the address
// phase, so every output leaves a flop, and reads and plain writes finish
// without wait states. A write to WIDTH_p or HEIGHT_p takes one wait state in
// which hwdata is checked, because an error on the written value could not
// otherwise come from a flop. Errors leave the register as it was.
module vbe_ahb_regs (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             rst_n,

  // AHB-Lite
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic [31:0]      hrdata,
  output logic             hresp,

  // configuration
  output logic [3:0]       enable,
  output logic [3:0][13:0] width,
  output logic [3:0][12:0] height,
  output logic             clear_write,
  output logic [3:0]       clear_bits,

  // status snapshot
  input  logic [395:0]     status
);

  localparam logic [31:0] ID_VALUE = 32'h5642_0001;
  localparam logic [13:0] WIDTH_RESET = 14'd3840;
  localparam logic [12:0] HEIGHT_RESET = 13'd2160;

  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        write_ctrl_q;
  logic        write_clear_q;
  logic        check_width_q;
  logic        check_height_q;
  logic [1:0]  write_part_q;

  // address decode
  logic       transfer;
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_clear;
  logic       is_width;
  logic       is_height;
  logic       is_counter;
  logic [1:0] config_part;
  logic [1:0] counter_part;
  logic [1:0] counter_kind;
  logic       read_only;
  logic       address_error;

  assign is_id = (haddr == 12'h000);
  assign is_ctrl = (haddr == 12'h004);
  assign is_status = (haddr == 12'h008);
  assign is_clear = (haddr == 12'h00C);
  assign is_width = (haddr[11:8] == 4'h0) && (haddr[3:0] == 4'h0) && (haddr[7:4] >= 4'h1) && (haddr[7:4] <= 4'h4);
  assign is_height = (haddr[11:8] == 4'h0) && (haddr[3:0] == 4'h4) && (haddr[7:4] >= 4'h1) && (haddr[7:4] <= 4'h4);
  assign is_counter = (haddr[11:8] == 4'h1) && (haddr[7:6] == 2'b00) && (haddr[1:0] == 2'b00) && (haddr[3:2] != 2'b11);
  assign config_part = 2'(haddr[7:4] - 4'h1);
  assign counter_part = haddr[5:4];
  assign counter_kind = haddr[3:2];
  assign read_only = is_id || is_status || is_counter;

  assign address_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00)
                      || !(is_id || is_ctrl || is_status || is_clear || is_width || is_height || is_counter)
                      || (hwrite && read_only);

  // A new address phase is taken only while our own data phase is finishing.
  assign transfer = hsel && hready && htrans[1] && ready_q;

  // data phase state
  logic data_phase_okay;
  logic checking;
  logic value_good;

  assign data_phase_okay = ready_q && !error_q;
  assign checking = !ready_q && !error_q;
  assign value_good = check_width_q ? ((hwdata[13:0] != 14'd0) && (hwdata[6:0] == 7'd0) && (hwdata[13:0] <= 14'd8192))
                                    : (hwdata[12:0] >= 13'd16);

  // register writes
  logic [3:0] enable_next;

  assign enable_next = (write_ctrl_q && data_phase_okay) ? hwdata[3:0] : enable;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      enable <= 4'h0;
      width <= {4{WIDTH_RESET}};
      height <= {4{HEIGHT_RESET}};
    end else begin
      enable <= enable_next;
      if (checking && value_good && check_width_q) begin
        width[write_part_q] <= hwdata[13:0];
      end
      if (checking && value_good && check_height_q) begin
        height[write_part_q] <= hwdata[12:0];
      end
    end
  end

  assign clear_write = write_clear_q && data_phase_okay;
  assign clear_bits = hwdata[3:0];

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value = {28'h0, enable_next};
    end
    if (is_status) begin
      read_value = {20'h0, status[11:0]};
    end
    if (is_width) begin
      read_value = {18'h0, width[config_part]};
    end
    if (is_height) begin
      read_value = {19'h0, height[config_part]};
    end
    if (is_counter) begin
      read_value = status[12 + 32 * (3 * int'(counter_part) + int'(counter_kind)) +: 32];
    end
  end

  // response and pending write
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
      rdata_q <= 32'h0;
      write_ctrl_q <= 1'b0;
      write_clear_q <= 1'b0;
      check_width_q <= 1'b0;
      check_height_q <= 1'b0;
      write_part_q <= 2'd0;
    end else if (checking) begin
      ready_q <= value_good;
      error_q <= !value_good;
      check_width_q <= 1'b0;
      check_height_q <= 1'b0;
    end else if (!ready_q) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= !transfer || !(address_error || (hwrite && (is_width || is_height)));
      error_q <= transfer && address_error;
      rdata_q <= (transfer && !hwrite && !address_error) ? read_value : 32'h0;
      write_ctrl_q <= transfer && hwrite && !address_error && is_ctrl;
      write_clear_q <= transfer && hwrite && !address_error && is_clear;
      check_width_q <= transfer && hwrite && !address_error && is_width;
      check_height_q <= transfer && hwrite && !address_error && is_height;
      write_part_q <= config_part;
    end
  end

  // The slave is idle and OKAY while hresetn is asserted. Between the release
  // of hresetn and that of the synchronised reset, hreadyout is held low, so
  // a transfer started in the first cycle after release waits for the slave.
  assign hreadyout = (ready_q && rst_n) || !hresetn;
  assign hresp = error_q && rst_n;
  assign hrdata = rdata_q;

endmodule
