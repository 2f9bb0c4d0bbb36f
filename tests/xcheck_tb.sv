// Four-state reset check of vbe_top and vbe_part, idle inputs
`timescale 1ns/1fs

module xcheck_top_tb;

  localparam real CORE_PERIOD = 0.8417;
  localparam real HCLK_PERIOD = 2.5;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  HCLK_RESET_CYCLES = 8;
  localparam int  CORE_CHECK_CYCLES = 600;
  localparam int  HCLK_CHECK_CYCLES = 200;

  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [159:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [6:0]   m_axis_tuser;
  logic [1:0]   m_axis_tdest;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [10:0]  scan_out;

  vbe_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (192'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (7'd0),
    .s_axis_tdest  (2'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out)
  );

  // clocks
  // hclk starts a quarter period late, so that its first edges do not line up with core_clk.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PERIOD / 4.0);
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  // resets at their minimum length
  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
  end

  // checks, mid-cycle, from the release of each reset
  int unknown_count = 0;
  bit core_done = 1'b0;
  bit hclk_done = 1'b0;

  initial begin
    @(posedge core_rst_n);
    for (int cycle = 0; cycle < CORE_CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_core(cycle);
    end
    core_done = 1'b1;
  end

  initial begin
    @(posedge hresetn);
    for (int cycle = 0; cycle < HCLK_CHECK_CYCLES; cycle++) begin
      @(negedge hclk);
      check_hclk(cycle);
    end
    hclk_done = 1'b1;
  end

  task automatic report(input string name, input int cycle, input string value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("xcheck: %s is %s in cycle %0d after reset (%.3f ns)", name, value, cycle, $realtime);
    end
  endtask

  task automatic check_core(input int cycle);
    if ($isunknown(s_axis_tready)) report("s_axis_tready", cycle, $sformatf("%b", s_axis_tready));
    if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", cycle, $sformatf("%b", m_axis_tvalid));
    if ($isunknown(m_axis_tlast)) report("m_axis_tlast", cycle, $sformatf("%b", m_axis_tlast));
    if ($isunknown(m_axis_tuser)) report("m_axis_tuser", cycle, $sformatf("%b", m_axis_tuser));
    if ($isunknown(m_axis_tdest)) report("m_axis_tdest", cycle, $sformatf("%b", m_axis_tdest));
    check_part("u_part0", cycle, dut.u_part0.pix_in_credit, dut.u_part0.pix_out_valid,
               dut.u_part0.pix_out_stripe_start, dut.u_part0.pix_out_row_end,
               dut.u_part0.pix_out_stripe_end, dut.u_part0.busy);
    check_part("u_part1", cycle, dut.u_part1.pix_in_credit, dut.u_part1.pix_out_valid,
               dut.u_part1.pix_out_stripe_start, dut.u_part1.pix_out_row_end,
               dut.u_part1.pix_out_stripe_end, dut.u_part1.busy);
    check_part("u_part2", cycle, dut.u_part2.pix_in_credit, dut.u_part2.pix_out_valid,
               dut.u_part2.pix_out_stripe_start, dut.u_part2.pix_out_row_end,
               dut.u_part2.pix_out_stripe_end, dut.u_part2.busy);
    check_part("u_part3", cycle, dut.u_part3.pix_in_credit, dut.u_part3.pix_out_valid,
               dut.u_part3.pix_out_stripe_start, dut.u_part3.pix_out_row_end,
               dut.u_part3.pix_out_stripe_end, dut.u_part3.busy);
  endtask

  // Partition controls are checked in place as well, because the top can
  // mask an unknown valid at its own outputs (an if on X takes the else branch).
  task automatic check_part(input string name, input int cycle, input logic in_credit,
                            input logic out_valid, input logic stripe_start,
                            input logic row_end, input logic stripe_end, input logic busy);
    if ($isunknown(in_credit)) report({name, ".pix_in_credit"}, cycle, $sformatf("%b", in_credit));
    if ($isunknown(out_valid)) report({name, ".pix_out_valid"}, cycle, $sformatf("%b", out_valid));
    if ($isunknown(stripe_start)) report({name, ".pix_out_stripe_start"}, cycle, $sformatf("%b", stripe_start));
    if ($isunknown(row_end)) report({name, ".pix_out_row_end"}, cycle, $sformatf("%b", row_end));
    if ($isunknown(stripe_end)) report({name, ".pix_out_stripe_end"}, cycle, $sformatf("%b", stripe_end));
    if ($isunknown(busy)) report({name, ".busy"}, cycle, $sformatf("%b", busy));
  endtask

  task automatic check_hclk(input int cycle);
    if ($isunknown(hreadyout)) report("hreadyout", cycle, $sformatf("%b", hreadyout));
    if ($isunknown(hresp)) report("hresp", cycle, $sformatf("%b", hresp));
  endtask

  initial begin
    wait (core_done && hclk_done);
    $display("xcheck vbe_top: %0d unknown samples in %0d core_clk and %0d hclk cycles",
             unknown_count, CORE_CHECK_CYCLES, HCLK_CHECK_CYCLES);
    $finish;
  end

endmodule

module xcheck_part_tb;

  import vbe_pkg::*;

  localparam real CORE_PERIOD = 0.8417;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  CORE_CHECK_CYCLES = 600;

  logic                  core_clk;
  logic                  core_rst_n;
  logic                  pix_in_credit;
  logic                  pix_out_valid;
  logic [LINK_OUT_W-1:0] pix_out_data;
  logic                  pix_out_stripe_start;
  logic                  pix_out_row_end;
  logic                  pix_out_stripe_end;
  logic                  busy;
  logic [1:0]            scan_out;

  vbe_part dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .pix_in_valid         (1'b0),
    .pix_in_data          ({LINK_IN_W{1'b0}}),
    .pix_in_stripe_start  (1'b0),
    .pix_in_row_end       (1'b0),
    .pix_in_stripe_end    (1'b0),
    .pix_in_credit        (pix_in_credit),
    .pix_out_valid        (pix_out_valid),
    .pix_out_data         (pix_out_data),
    .pix_out_stripe_start (pix_out_stripe_start),
    .pix_out_row_end      (pix_out_row_end),
    .pix_out_stripe_end   (pix_out_stripe_end),
    .pix_out_credit       (1'b0),
    .busy                 (busy),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (2'd0),
    .scan_out             (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  int unknown_count = 0;

  task automatic report(input string name, input int cycle, input string value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("xcheck: %s is %s in cycle %0d after reset (%.3f ns)", name, value, cycle, $realtime);
    end
  endtask

  initial begin
    @(posedge core_rst_n);
    for (int cycle = 0; cycle < CORE_CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(pix_in_credit)) report("pix_in_credit", cycle, $sformatf("%b", pix_in_credit));
      if ($isunknown(pix_out_valid)) report("pix_out_valid", cycle, $sformatf("%b", pix_out_valid));
      if ($isunknown(pix_out_stripe_start)) report("pix_out_stripe_start", cycle, $sformatf("%b", pix_out_stripe_start));
      if ($isunknown(pix_out_row_end)) report("pix_out_row_end", cycle, $sformatf("%b", pix_out_row_end));
      if ($isunknown(pix_out_stripe_end)) report("pix_out_stripe_end", cycle, $sformatf("%b", pix_out_stripe_end));
      if ($isunknown(busy)) report("busy", cycle, $sformatf("%b", busy));
    end
    $display("xcheck vbe_part: %0d unknown samples in %0d core_clk cycles", unknown_count, CORE_CHECK_CYCLES);
    $finish;
  end

endmodule
