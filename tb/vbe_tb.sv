// Self-checking top-level testbench of the blur engine
`timescale 1ns/1ps

// Reference model of the blur filter and of the stripe beat formats
package vbe_ref;

  localparam int STRIPE_IN = 170;
  localparam int STRIPE_OUT = 128;
  localparam int APRON = 21;
  localparam int REACH = 7;
  localparam int BEATS_IN = 22;
  localparam int BEATS_OUT = 16;
  localparam int LANES_IN = 8;
  localparam int LANES_OUT = 8;

  // stimulus patterns
  localparam int PIXELS_RANDOM = 0;
  localparam int PIXELS_MAX = 1;
  localparam int PIXELS_CHECKER = 2;
  localparam int PIXELS_RAMP = 3;
  localparam int RADIUS_SMOOTH = 0;
  localparam int RADIUS_RANDOM = 1;
  localparam int RADIUS_TRIANGLE = 2;
  localparam int RADIUS_CONSTANT = 3;
  localparam int RADIUS_JUMPY = 4;
  localparam int RADIUS_BLOCKS = 5;

  typedef struct packed {
    logic [191:0] data;
    logic         last;
    logic [6:0]   user;
    logic [1:0]   dest;
  } in_beat_t;

  typedef struct packed {
    logic [159:0] data;
    logic         last;
    logic [6:0]   user;
  } out_beat_t;

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // reciprocal table, round(65536 / L)
  function automatic longint reciprocal(int length);
    case (length)
      1: return 65536;
      3: return 21845;
      5: return 13107;
      7: return 9362;
      9: return 7282;
      11: return 5958;
      13: return 5041;
      15: return 4369;
      default: begin
        $display("BENCH FAIL reference model: window length %0d", length);
        return 0;
      end
    endcase
  endfunction

  function automatic int normalize(int sum, int length);
    longint product;
    product = longint'(sum) * reciprocal(length) + 32768;
    return int'(product >>> 16);
  endfunction

  // frame-edge clamp, per direction
  function automatic int clamp_horizontal(int radius, int s, int x, int width);
    int r;
    if (x < 0 || x >= width)
      return 0;
    r = min2(radius, REACH);
    r = min2(r, s);
    r = min2(r, STRIPE_IN - 1 - s);
    r = min2(r, x);
    r = min2(r, width - 1 - x);
    return r;
  endfunction

  function automatic int clamp_vertical(int radius, int y, int height);
    int r;
    r = min2(radius, REACH);
    r = min2(r, y);
    r = min2(r, height - 1 - y);
    return r;
  endfunction

  // One stripe: 170 input columns by height rows, arrays indexed y * 170 + s
  class stripe;
    int dest;
    int k;
    int width;
    int height;
    int luma[];
    int chroma[];
    int radius[];
    int out_luma[];
    int out_chroma[];
    bit computed;

    function new(int dest, int k, int width, int height);
      this.dest = dest;
      this.k = k;
      this.width = width;
      this.height = height;
      luma = new[STRIPE_IN * height];
      chroma = new[STRIPE_IN * height];
      radius = new[STRIPE_IN * height];
      computed = 0;
    endfunction

    function int frame_column(int s);
      return 128 * k - APRON + s;
    endfunction

    function void set_pixel(int y, int s, int y_value, int c_value, int r_value);
      luma[y * STRIPE_IN + s] = y_value & 1023;
      chroma[y * STRIPE_IN + s] = c_value & 1023;
      radius[y * STRIPE_IN + s] = r_value & 15;
    endfunction

    function int triangle(int n);
      int phase;
      phase = n % 14;
      if (phase < 0)
        phase += 14;
      return (phase <= 7) ? phase : 14 - phase;
    endfunction

    function int pixel_value(int mode, int y, int s, int component);
      case (mode)
        PIXELS_MAX: return 1023;
        PIXELS_CHECKER: return ((y + s + component) % 2 == 0) ? 1023 : 0;
        PIXELS_RAMP: return (37 * s + 91 * y + 500 * component) % 1024;
        default: return $urandom_range(1023, 0);
      endcase
    endfunction

    // Stimulus: pixels and a radius map of the given pattern
    function void fill(int pixel_mode, int radius_mode, int radius_max, int jump_percent);
      int r;
      int low;
      int high;
      int above;
      int left;
      int block[];
      block = new[((STRIPE_IN + 7) / 8) * ((height + 3) / 4)];
      foreach (block[i])
        block[i] = $urandom_range(radius_max, 0);
      for (int y = 0; y < height; y++) begin
        for (int s = 0; s < STRIPE_IN; s++) begin
          case (radius_mode)
            RADIUS_RANDOM: r = $urandom_range(radius_max, 0);
            RADIUS_TRIANGLE: r = triangle(frame_column(s) + y);
            RADIUS_CONSTANT: r = radius_max;
            RADIUS_BLOCKS: r = block[(y / 4) * ((STRIPE_IN + 7) / 8) + s / 8];
            default: begin
              // neighbours left and above differ by at most one
              low = 0;
              high = radius_max;
              if (s > 0) begin
                left = radius[y * STRIPE_IN + s - 1];
                low = (left - 1 > low) ? left - 1 : low;
                high = (left + 1 < high) ? left + 1 : high;
              end
              if (y > 0) begin
                above = radius[(y - 1) * STRIPE_IN + s];
                low = (above - 1 > low) ? above - 1 : low;
                high = (above + 1 < high) ? above + 1 : high;
              end
              r = $urandom_range(high, low);
              if (radius_mode == RADIUS_JUMPY && $urandom_range(99, 0) < jump_percent)
                r = $urandom_range(radius_max, 0);
            end
          endcase
          set_pixel(y, s, pixel_value(pixel_mode, y, s, 0), pixel_value(pixel_mode, y, s, 1), r);
        end
      end
      computed = 0;
    endfunction

    // Filter function: three horizontal stages, crop, three vertical stages
    function void compute();
      int hy[];
      int hc[];
      int ny[];
      int nc[];
      int rh[];
      int vy[];
      int vc[];
      int nvy[];
      int nvc[];
      int rv[];
      int sum;
      int rc;
      int r;

      hy = new[STRIPE_IN * height];
      hc = new[STRIPE_IN * height];
      ny = new[STRIPE_IN * height];
      nc = new[STRIPE_IN * height];
      rh = new[STRIPE_IN * height];
      foreach (luma[i]) begin
        hy[i] = luma[i];
        hc[i] = chroma[i];
      end
      for (int y = 0; y < height; y++)
        for (int s = 0; s < STRIPE_IN; s++)
          rh[y * STRIPE_IN + s] = clamp_horizontal(radius[y * STRIPE_IN + s], s, frame_column(s), width);

      // horizontal stages
      for (int stage = 0; stage < 3; stage++) begin
        for (int y = 0; y < height; y++) begin
          for (int s = 0; s < STRIPE_IN; s++) begin
            r = rh[y * STRIPE_IN + s];
            sum = 0;
            for (int j = -r; j <= r; j++)
              sum += hy[y * STRIPE_IN + s + j];
            ny[y * STRIPE_IN + s] = normalize(sum, 2 * r + 1);
            rc = r / 2;
            sum = 0;
            for (int j = -rc; j <= rc; j++)
              sum += hc[y * STRIPE_IN + s + 2 * j];
            nc[y * STRIPE_IN + s] = normalize(sum, 2 * rc + 1);
          end
        end
        hy = ny;
        hc = nc;
        ny = new[STRIPE_IN * height];
        nc = new[STRIPE_IN * height];
      end

      // crop to the output columns
      vy = new[STRIPE_OUT * height];
      vc = new[STRIPE_OUT * height];
      rv = new[STRIPE_OUT * height];
      for (int y = 0; y < height; y++)
        for (int c = 0; c < STRIPE_OUT; c++) begin
          vy[y * STRIPE_OUT + c] = hy[y * STRIPE_IN + c + APRON];
          vc[y * STRIPE_OUT + c] = hc[y * STRIPE_IN + c + APRON];
          rv[y * STRIPE_OUT + c] = clamp_vertical(radius[y * STRIPE_IN + c + APRON], y, height);
        end

      // vertical stages
      nvy = new[STRIPE_OUT * height];
      nvc = new[STRIPE_OUT * height];
      for (int stage = 0; stage < 3; stage++) begin
        for (int y = 0; y < height; y++) begin
          for (int c = 0; c < STRIPE_OUT; c++) begin
            int sum_c;
            r = rv[y * STRIPE_OUT + c];
            sum = 0;
            sum_c = 0;
            for (int j = -r; j <= r; j++) begin
              sum += vy[(y + j) * STRIPE_OUT + c];
              sum_c += vc[(y + j) * STRIPE_OUT + c];
            end
            nvy[y * STRIPE_OUT + c] = normalize(sum, 2 * r + 1);
            nvc[y * STRIPE_OUT + c] = normalize(sum_c, 2 * r + 1);
          end
        end
        vy = nvy;
        vc = nvc;
        nvy = new[STRIPE_OUT * height];
        nvc = new[STRIPE_OUT * height];
      end

      out_luma = vy;
      out_chroma = vc;
      computed = 1;
    endfunction

    // Input beats, 22 a row; lanes past pixel 169 carry filler
    function void input_beats(ref in_beat_t beats[$]);
      in_beat_t beat;
      int s;
      for (int y = 0; y < height; y++) begin
        for (int b = 0; b < BEATS_IN; b++) begin
          beat = '0;
          for (int lane = 0; lane < LANES_IN; lane++) begin
            s = LANES_IN * b + lane;
            if (s < STRIPE_IN)
              beat.data[24 * lane +: 24] = {radius[y * STRIPE_IN + s][3:0], chroma[y * STRIPE_IN + s][9:0], luma[y * STRIPE_IN + s][9:0]};
            else
              beat.data[24 * lane +: 24] = 24'($urandom);
          end
          beat.last = (b == BEATS_IN - 1);
          beat.user = {6'(k), (y == 0 && b == 0)};
          beat.dest = 2'(dest);
          beats.push_back(beat);
        end
      end
    endfunction

    // Expected output beats, 16 a row
    function void output_beats(ref out_beat_t beats[$]);
      out_beat_t beat;
      int c;
      if (!computed)
        compute();
      for (int y = 0; y < height; y++) begin
        for (int b = 0; b < BEATS_OUT; b++) begin
          beat = '0;
          for (int lane = 0; lane < LANES_OUT; lane++) begin
            c = LANES_OUT * b + lane;
            beat.data[20 * lane +: 20] = {out_chroma[y * STRIPE_OUT + c][9:0], out_luma[y * STRIPE_OUT + c][9:0]};
          end
          beat.last = (b == BEATS_OUT - 1);
          beat.user = {6'(k), (y == 0 && b == 0)};
          beats.push_back(beat);
        end
      end
    endfunction

    // Rebuild the pixels from input beats (22 * height of them)
    function void load_beats(const ref in_beat_t beats[$]);
      int s;
      logic [23:0] lane_data;
      for (int y = 0; y < height; y++)
        for (int b = 0; b < BEATS_IN; b++)
          for (int lane = 0; lane < LANES_IN; lane++) begin
            s = LANES_IN * b + lane;
            if (s < STRIPE_IN) begin
              lane_data = beats[y * BEATS_IN + b].data[24 * lane +: 24];
              set_pixel(y, s, int'(lane_data[9:0]), int'(lane_data[19:10]), int'(lane_data[23:20]));
            end
          end
      computed = 0;
    endfunction
  endclass

endpackage

module vbe_tb;
  import vbe_ref::*;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CLEAR = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5642_0001;
  localparam int WIDTH_RESET = 3840;
  localparam int HEIGHT_RESET = 2160;

  // A written value reaches the core within two handshake round trips
  // (27 ns) and a status read is at most as old; a clear shows within 40 ns.
  localparam real SETTLE_NS = 60.0;

  // Stimulus from procedural code changes just after a clock edge, so
  // that no flop can see it at that edge.
  localparam real DRIVE_DELAY_NS = 0.1;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;

  function automatic logic [11:0] addr_width(int p);
    return 12'h010 + 12'(16 * p);
  endfunction

  function automatic logic [11:0] addr_height(int p);
    return 12'h014 + 12'(16 * p);
  endfunction

  function automatic logic [11:0] addr_in_pixels(int p);
    return 12'h100 + 12'(16 * p);
  endfunction

  function automatic logic [11:0] addr_out_pixels(int p);
    return 12'h104 + 12'(16 * p);
  endfunction

  function automatic logic [11:0] addr_stall(int p);
    return 12'h108 + 12'(16 * p);
  endfunction

  function automatic string register_name(logic [11:0] address);
    if (address == ADDR_ID)
      return "ID";
    if (address == ADDR_CTRL)
      return "CTRL";
    if (address == ADDR_STATUS)
      return "STATUS";
    if (address == ADDR_CLEAR)
      return "COUNTER_CLEAR";
    for (int p = 0; p < 4; p++) begin
      if (address == addr_width(p))
        return $sformatf("WIDTH_%0d", p);
      if (address == addr_height(p))
        return $sformatf("HEIGHT_%0d", p);
      if (address == addr_in_pixels(p))
        return $sformatf("IN_PIXELS_%0d", p);
      if (address == addr_out_pixels(p))
        return $sformatf("OUT_PIXELS_%0d", p);
      if (address == addr_stall(p))
        return $sformatf("STALL_CYCLES_%0d", p);
    end
    return $sformatf("0x%03h", address);
  endfunction

  // Ports
  logic core_clk = 0;
  logic core_rst_n = 1;
  logic hclk = 0;
  logic hresetn = 1;

  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [191:0] s_axis_tdata = '0;
  logic s_axis_tlast = 0;
  logic [6:0] s_axis_tuser = '0;
  logic [1:0] s_axis_tdest = '0;

  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic [159:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [6:0] m_axis_tuser;
  logic [1:0] m_axis_tdest;

  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 0;
  logic [2:0] hsize = HSIZE_WORD;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic hready_hold = 0;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  // Single slave on the bus, so its own hreadyout closes the data phase
  assign hready = hreadyout && !hready_hold;

  vbe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tdest(s_axis_tdest),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tdest(m_axis_tdest),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Results
  string test_name = "smooth";
  int error_count = 0;
  real core_period_ns = 0.8417;
  real hclk_period_ns = 2.5;
  longint core_cycle = 0;
  longint last_activity_cycle = 0;
  bit monitors_armed = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish(0);
  endtask

  // Stripes in flight
  class stripe_record;
    int id;
    int dest;
    int k;
    int width;
    int height;
    bit expect_output;
    bit burst;
    bit optional;
    bit flushed;
    bit done;
    int epoch;
    vbe_ref::stripe model;
    in_beat_t beats[$];
    out_beat_t expected[$];
    out_beat_t model_expected[$];
    bit has_model_expected;
    int received;
    int accepted;
    int mismatches;

    function new(vbe_ref::stripe model, bit expect_output);
      this.model = model;
      dest = model.dest;
      k = model.k;
      width = model.width;
      height = model.height;
      this.expect_output = expect_output;
      burst = 0;
      optional = 0;
      flushed = 0;
      done = 0;
      has_model_expected = 0;
      received = 0;
      accepted = 0;
      mismatches = 0;
    endfunction
  endclass

  typedef struct {
    in_beat_t beat;
    int record;
  } source_item_t;

  stripe_record records[$];
  int expected_queue[4][$];
  source_item_t source_queue[$];
  int counter_epoch[4] = '{0, 0, 0, 0};
  int source_gap_percent = 0;
  longint source_wait_cycles = 0;
  longint accepted_pixels[4] = '{0, 0, 0, 0};
  longint output_pixels[4] = '{0, 0, 0, 0};
  longint disabled_wait_cycles = 0;
  int disabled_dest = -1;

  int sink_ready_percent = 100;
  bit sink_force_low = 0;
  bit sink_force_high = 0;

  realtime uncertain_until = 0;
  int uncertain_hold = 0;
  bit core_reset_event = 0;

  function automatic bit config_uncertain();
    return uncertain_hold > 0 || $realtime < uncertain_until;
  endfunction

  // Stream source
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (s_axis_tvalid && s_axis_tready) begin
      last_activity_cycle <= core_cycle;
      if (!core_rst_n)
        fail("s_axis beat accepted while core_rst_n is asserted");
      if (source_queue.size() == 0)
        fail("s_axis handshake with no beat offered");
      else
        source_accept(source_queue.pop_front());
    end else if (s_axis_tvalid) begin
      source_wait_cycles <= source_wait_cycles + 1;
      if (int'(s_axis_tdest) == disabled_dest)
        disabled_wait_cycles <= disabled_wait_cycles + 1;
    end

    if (source_queue.size() > 0 && ((s_axis_tvalid && !s_axis_tready) ||
        $urandom_range(99, 0) >= source_gap_percent)) begin
      s_axis_tvalid <= 1;
      s_axis_tdata <= source_queue[0].beat.data;
      s_axis_tlast <= source_queue[0].beat.last;
      s_axis_tuser <= source_queue[0].beat.user;
      s_axis_tdest <= source_queue[0].beat.dest;
    end else begin
      s_axis_tvalid <= 0;
      s_axis_tdata <= {6{$urandom}};
      s_axis_tlast <= 1'($urandom);
      s_axis_tuser <= 7'($urandom);
      s_axis_tdest <= 2'($urandom);
    end
  end

  function automatic void source_accept(source_item_t item);
    stripe_record record;
    record = records[item.record];
    record.accepted++;
    accepted_pixels[record.dest] += item.beat.last ? 2 : 8;
    if (item.beat.user[0] && config_uncertain() && record.expect_output)
      record.optional = 1;
  endfunction

  // Output sink and checker
  logic held_valid = 0;
  logic [169:0] held_beat;

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      last_activity_cycle <= core_cycle;
      if (!core_rst_n)
        fail("m_axis beat sent while core_rst_n is asserted");
      check_output(m_axis_tdata, m_axis_tlast, m_axis_tuser, int'(m_axis_tdest));
    end

    // a beat offered must stay until taken
    if (held_valid && core_rst_n && !core_reset_event) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid dropped before the beat was taken");
      else if ({m_axis_tdata, m_axis_tlast, m_axis_tuser, m_axis_tdest} != held_beat)
        fail("m_axis beat changed while m_axis_tready was low");
    end
    held_valid <= m_axis_tvalid && !m_axis_tready && core_rst_n;
    held_beat <= {m_axis_tdata, m_axis_tlast, m_axis_tuser, m_axis_tdest};
    core_reset_event <= 0;

    if (sink_force_low || !monitors_armed)
      m_axis_tready <= 0;
    else if (sink_force_high)
      m_axis_tready <= 1;
    else
      m_axis_tready <= $urandom_range(99, 0) < sink_ready_percent;
  end

  // Stream handshakes stay low for as long as the core is in reset
  always @(posedge core_clk) begin
    if (monitors_armed && !core_rst_n && s_axis_tready)
      fail("s_axis_tready high while core_rst_n is asserted");
    if (monitors_armed && !core_rst_n && m_axis_tvalid)
      fail("m_axis_tvalid high while core_rst_n is asserted");
  end

  function automatic void check_output(logic [159:0] data, logic last, logic [6:0] user, int dest);
    stripe_record record;
    out_beat_t want;
    int row;
    int column;
    string agreement;
    output_pixels[dest] += 8;
    forever begin
      if (expected_queue[dest].size() == 0) begin
        fail($sformatf("tdest %0d: output beat with no stripe pending (tuser 0x%02h tlast %0d)", dest, user, last));
        return;
      end
      record = records[expected_queue[dest][0]];
      if (record.received == 0 && record.optional && !(user[0] && int'(user[6:1]) == record.k)) begin
        // a stripe that began while the configuration was in flux may be discarded whole
        void'(expected_queue[dest].pop_front());
        note($sformatf("tdest %0d stripe %0d (k %0d) produced no output, accepted as discarded", dest, record.id, record.k));
        continue;
      end
      break;
    end

    want = record.expected[record.received];
    row = record.received / BEATS_OUT;
    if (data != want.data && record.mismatches < 3) begin
      record.mismatches++;
      for (int lane = 0; lane < LANES_OUT; lane++) begin
        if (data[20 * lane +: 20] != want.data[20 * lane +: 20]) begin
          column = LANES_OUT * (record.received % BEATS_OUT) + lane;
          agreement = "";
          if (record.has_model_expected) begin
            if (record.model_expected[record.received].data[20 * lane +: 20] == data[20 * lane +: 20])
              agreement = ", output agrees with the SV model, the vectors file disagrees";
            else if (record.model_expected[record.received].data[20 * lane +: 20] == want.data[20 * lane +: 20])
              agreement = ", vectors file and SV model agree, the design disagrees";
            else
              agreement = ", design, vectors file and SV model all differ";
          end
          fail($sformatf("tdest %0d stripe %0d (k %0d, W %0d, H %0d) row %0d column %0d: expected Y %0d C %0d, got Y %0d C %0d%s",
                         dest, record.id, record.k, record.width, record.height, row, column,
                         want.data[20 * lane +: 10], want.data[20 * lane + 10 +: 10],
                         data[20 * lane +: 10], data[20 * lane + 10 +: 10], agreement));
          break;
        end
      end
    end
    if ((last !== want.last || user !== want.user) && record.mismatches < 3) begin
      record.mismatches++;
      fail($sformatf("tdest %0d stripe %0d (k %0d) row %0d beat %0d: expected tlast %0d tuser 0x%02h, got tlast %0d tuser 0x%02h",
                     dest, record.id, record.k, row, record.received % BEATS_OUT, want.last, want.user, last, user));
    end

    record.received++;
    if (record.received == record.expected.size()) begin
      record.done = 1;
      void'(expected_queue[dest].pop_front());
    end
  endfunction

  // Drop everything in flight; used when the core is reset
  function automatic void flush_traffic();
    for (int dest = 0; dest < 4; dest++) begin
      foreach (expected_queue[dest][i])
        records[expected_queue[dest][i]].flushed = 1;
      expected_queue[dest].delete();
    end
    foreach (source_queue[i])
      records[source_queue[i].record].flushed = 1;
    source_queue.delete();
    for (int dest = 0; dest < 4; dest++) begin
      foreach (feeder_pending[dest][i])
        records[feeder_pending[dest][i]].flushed = 1;
      feeder_pending[dest].delete();
      feeder_row[dest] = 0;
    end
  endfunction

  // Stimulus
  function automatic vbe_ref::stripe make_stripe(int dest, int k, int width, int height,
                                                  int pixel_mode, int radius_mode, int radius_max = 7,
                                                  int jump_percent = 0);
    vbe_ref::stripe stripe;
    stripe = new(dest, k, width, height);
    stripe.fill(pixel_mode, radius_mode, radius_max, jump_percent);
    return stripe;
  endfunction

  function automatic stripe_record new_record(vbe_ref::stripe model, bit expect_output = 1);
    stripe_record record;
    record = new(model, expect_output);
    return record;
  endfunction

  // Queue stripes on the source. Interleaved stripes go through the feeder,
  // which adds one row (22 beats) per TDEST in turn while the source runs low;
  // otherwise each stripe goes whole, in list order.
  int feeder_pending[4][$];
  int feeder_row[4] = '{0, 0, 0, 0};

  function automatic void register_stripe(stripe_record record);
    record.id = records.size();
    record.epoch = counter_epoch[record.dest];
    records.push_back(record);
    if (record.beats.size() == 0)
      record.model.input_beats(record.beats);
    if (record.expected.size() == 0)
      record.model.output_beats(record.expected);
    if (record.expect_output)
      expected_queue[record.dest].push_back(record.id);
  endfunction

  function automatic void send_stripes(stripe_record list[$], bit interleave);
    source_item_t item;
    foreach (list[i]) begin
      register_stripe(list[i]);
      if (interleave)
        feeder_pending[list[i].dest].push_back(list[i].id);
      else
        foreach (list[i].beats[j]) begin
          item.beat = list[i].beats[j];
          item.record = list[i].id;
          source_queue.push_back(item);
        end
    end
  endfunction

  function automatic bit feeder_busy();
    for (int dest = 0; dest < 4; dest++)
      if (feeder_pending[dest].size() > 0)
        return 1;
    return 0;
  endfunction

  task automatic run_feeder();
    stripe_record record;
    source_item_t item;
    forever begin
      @(posedge core_clk);
      if (source_queue.size() < 48) begin
        for (int dest = 0; dest < 4; dest++) begin
          if (feeder_pending[dest].size() > 0) begin
            // a burst stripe goes whole, the others a row per turn
            record = records[feeder_pending[dest][0]];
            do begin
              for (int b = 0; b < BEATS_IN; b++) begin
                item.beat = record.beats[feeder_row[dest] * BEATS_IN + b];
                item.record = record.id;
                source_queue.push_back(item);
              end
              feeder_row[dest]++;
            end while (record.burst && feeder_row[dest] < record.height);
            if (feeder_row[dest] == record.height) begin
              feeder_row[dest] = 0;
              void'(feeder_pending[dest].pop_front());
            end
          end
        end
      end
    end
  endtask

  function automatic bit traffic_pending();
    if (source_queue.size() > 0 || feeder_busy())
      return 1;
    for (int dest = 0; dest < 4; dest++)
      if (expected_queue[dest].size() > 0)
        return 1;
    return 0;
  endfunction

  function automatic bit only_unstarted_optional();
    if (source_queue.size() > 0 || feeder_busy())
      return 0;
    for (int dest = 0; dest < 4; dest++)
      foreach (expected_queue[dest][i])
        if (!records[expected_queue[dest][i]].optional || records[expected_queue[dest][i]].received > 0)
          return 0;
    return 1;
  endfunction

  // Wait for every expected beat; idle_limit is the longest time without any
  // stream handshake that still counts as progress.
  task automatic wait_done_now(string phase, longint idle_limit);
    stripe_record record;
    last_activity_cycle = core_cycle;
    while (traffic_pending()) begin
      if (only_unstarted_optional()) begin
        wait_status_idle_now(phase);
        repeat (400) @(posedge core_clk);
        for (int dest = 0; dest < 4; dest++)
          while (expected_queue[dest].size() > 0 && records[expected_queue[dest][0]].received == 0) begin
            record = records[expected_queue[dest].pop_front()];
            note($sformatf("tdest %0d stripe %0d (k %0d) produced no output, accepted as discarded", dest, record.id, record.k));
          end
        continue;
      end
      if (core_cycle - last_activity_cycle > idle_limit) begin
        if (source_queue.size() > 0)
          fail($sformatf("%s: %0d input beats never accepted (next for tdest %0d, s_axis_tready %0d)",
                         phase, source_queue.size(), source_queue[0].beat.dest, s_axis_tready));
        for (int dest = 0; dest < 4; dest++)
          if (expected_queue[dest].size() > 0) begin
            record = records[expected_queue[dest][0]];
            fail($sformatf("%s: tdest %0d stripe %0d (k %0d): %0d of %0d output beats missing, %0d stripes behind it",
                           phase, dest, record.id, record.k, record.expected.size() - record.received,
                           record.expected.size(), expected_queue[dest].size() - 1));
          end
        flush_traffic();
        return;
      end
      repeat (32) @(posedge core_clk);
    end
  endtask

  // Clocks
  task automatic run_core_clock();
    realtime origin;
    longint edges;
    origin = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(origin + edges * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_hclk(real phase_ns);
    realtime origin;
    longint edges;
    #(phase_ns);
    origin = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(origin + edges * hclk_period_ns / 2.0 - $realtime);
      hclk = ~hclk;
    end
  endtask

  // AHB-Lite master, single transfers with IDLE between them
  logic response_check_idle = 0;
  logic fabric_reset_seen = 0;

  always @(posedge hclk) begin
    if (response_check_idle && hresetn && (!hreadyout || hresp))
      fail("IDLE or BUSY transfer got a wait state or an ERROR response");
    response_check_idle <= hresetn && hsel && hready && (htrans == HTRANS_IDLE || htrans == HTRANS_BUSY);
    if (monitors_armed && !hresetn && fabric_reset_seen && (!hreadyout || hresp))
      fail("AHB slave not OKAY and ready while hresetn is asserted");
    fabric_reset_seen <= !hresetn;
  end

  // One process drives the bus, so the transfer code exists only once in the
  // compiled bench; callers queue a request and wait for their ticket.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    bit expect_error;
    bit aligned;
    int waits;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  logic [31:0] ahb_results[int];
  int ahb_issued = 0;
  int ahb_completed = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit expect_error, output logic [31:0] rdata,
                              input bit aligned = 0, input int waits = 0);
    ahb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.expect_error = expect_error;
    request.aligned = aligned;
    request.waits = waits;
    ahb_requests.push_back(request);
    ahb_issued++;
    ticket = ahb_issued;
    wait (ahb_completed >= ticket);
    rdata = ahb_results[ticket];
    ahb_results.delete(ticket);
  endtask

  task automatic run_ahb_master();
    ahb_request_t request;
    logic [31:0] rdata;
    forever begin
      wait (ahb_requests.size() > 0);
      request = ahb_requests.pop_front();
      transfer_once(request.aligned, request.write, request.address, request.data, request.size,
                    request.expect_error, request.waits, rdata);
      ahb_results[ahb_completed + 1] = rdata;
      ahb_completed++;
    end
  endtask

  task automatic transfer_once(input bit aligned, input bit write, input logic [11:0] address,
                               input logic [31:0] data, input logic [2:0] size, input bit expect_error,
                               input int waits, output logic [31:0] rdata);
    int cycles;
    int address_waits;
    int check_waits;
    bit first_ready;
    bit first_response;
    bit response;
    bit value_checked;
    bit check_ready;
    bit check_response;
    // WIDTH and HEIGHT writes wait one cycle while the value is checked
    value_checked = write && size == HSIZE_WORD && address[1:0] == 2'b00 && address[11:8] == 4'h0
                    && address[7:4] >= 4'h1 && address[7:4] <= 4'h4 && (address[3:0] == 4'h0 || address[3:0] == 4'h4);
    check_waits = value_checked ? 1 : 0;
    if (!aligned)
      @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    hwdata = $urandom;
    // the address phase lasts until hready is high
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!hready && cycles < 16);
    // the slave ignores a transfer taken while hresetn is asserted
    if (!hresetn) begin
      value_checked = 0;
      check_waits = 0;
    end
    #(DRIVE_DELAY_NS);
    htrans = HTRANS_IDLE;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hwdata = data;
    address_waits = cycles - 1;
    cycles = 0;
    first_ready = 0;
    first_response = 0;
    check_ready = 1;
    check_response = 0;
    do begin
      @(posedge hclk);
      if (cycles < check_waits) begin
        check_ready = hreadyout;
        check_response = hresp;
      end
      if (cycles == check_waits) begin
        first_ready = hreadyout;
        first_response = hresp;
      end
      response = hresp;
      rdata = hrdata;
      cycles++;
    end while (!hreadyout && cycles < 16);
    if (value_checked && (check_ready || check_response || cycles < 2))
      fail($sformatf("write %s: expected one wait state with OKAY while the value is checked",
                     register_name(address)));
    cycles = cycles - check_waits;
    // wait states are allowed only right after hresetn
    if (address_waits + cycles - 1 <= waits && !response) begin
      address_waits = 0;
      cycles = 1;
    end
    if (address_waits > 0)
      fail($sformatf("%s %s: address phase held %0d cycles by hready low", write ? "write" : "read",
                     register_name(address), address_waits));
    #(DRIVE_DELAY_NS);
    hwdata = $urandom;
    if (expect_error && !(cycles == 2 && !first_ready && first_response && response))
      fail($sformatf("%s %s size %0d: expected a two-cycle ERROR, got %0d cycles ending with hresp %0d",
                     write ? "write" : "read", register_name(address), size, cycles, response));
    if (!expect_error && !(cycles == 1 && !response))
      fail($sformatf("%s %s: expected OKAY with no wait state, got %0d cycles ending with hresp %0d",
                     write ? "write" : "read", register_name(address), cycles, response));
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0, bit aligned = 0,
                           int waits = 0);
    logic [31:0] unused;
    ahb_transfer(1, address, data, HSIZE_WORD, expect_error, unused, aligned, waits);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0,
                          input bit aligned = 0, input int waits = 0);
    ahb_transfer(0, address, 32'h0, HSIZE_WORD, expect_error, data, aligned, waits);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what, bit aligned = 0,
                            int waits = 0);
    logic [31:0] data;
    ahb_read(address, data, 0, aligned, waits);
    if (data !== expected)
      fail($sformatf("%s: read %s gave 0x%08h, expected 0x%08h", what, register_name(address), data, expected));
  endtask

  // Reads one register back to back until its value changes; returns the
  // new value and the core cycle at which it was seen.
  task automatic ahb_poll_change(logic [11:0] address, logic [31:0] old_value, output logic [31:0] value,
                                 output longint cycle);
    int reads;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = 0;
    hsize = HSIZE_WORD;
    @(posedge hclk);
    reads = 0;
    forever begin
      @(posedge hclk);
      reads++;
      if (!hreadyout || hresp)
        fail($sformatf("pipelined read of 0x%03h: wait state or ERROR", address));
      value = hrdata;
      cycle = core_cycle;
      if (value != old_value || reads > 2000)
        break;
    end
    #(DRIVE_DELAY_NS);
    htrans = HTRANS_IDLE;
    @(posedge hclk);
    if (reads > 2000)
      fail($sformatf("register 0x%03h never changed from 0x%08h", address, old_value));
  endtask

  // Register shadow
  logic [3:0] shadow_enable = 4'h0;
  int shadow_width[4] = '{WIDTH_RESET, WIDTH_RESET, WIDTH_RESET, WIDTH_RESET};
  int shadow_height[4] = '{HEIGHT_RESET, HEIGHT_RESET, HEIGHT_RESET, HEIGHT_RESET};

  function automatic void shadow_reset();
    shadow_enable = 4'h0;
    for (int p = 0; p < 4; p++) begin
      shadow_width[p] = WIDTH_RESET;
      shadow_height[p] = HEIGHT_RESET;
    end
  endfunction

  task automatic program_partition(int p, int width, int height);
    ahb_write(addr_width(p), width);
    ahb_write(addr_height(p), height);
    shadow_width[p] = width;
    shadow_height[p] = height;
  endtask

  task automatic program_enables(logic [3:0] enables);
    ahb_write(ADDR_CTRL, {28'h0, enables});
    shadow_enable = enables;
  endtask

  task automatic settle();
    #(SETTLE_NS);
  endtask

  task automatic check_shadow_now(string what);
    ahb_expect(ADDR_CTRL, {28'h0, shadow_enable}, what);
    for (int p = 0; p < 4; p++) begin
      ahb_expect(addr_width(p), shadow_width[p], what);
      ahb_expect(addr_height(p), shadow_height[p], what);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status_idle_now(string phase);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      settle();
      read_status(status);
      polls++;
    end while (status[7:0] != 0 && polls < 400);
    if (status[7:0] != 0)
      fail($sformatf("%s: STATUS stays 0x%03h with no traffic", phase, status[11:0]));
  endtask

  // Counters against the stripes sent since the last clear
  task automatic check_counters_now(string phase, logic [3:0] mask);
    longint want_in[4] = '{0, 0, 0, 0};
    longint want_out[4] = '{0, 0, 0, 0};
    logic [31:0] value;
    foreach (records[i]) begin
      if (records[i].epoch == counter_epoch[records[i].dest] && records[i].done) begin
        want_in[records[i].dest] += STRIPE_IN * records[i].height;
        want_out[records[i].dest] += STRIPE_OUT * records[i].height;
      end
    end
    settle();
    for (int p = 0; p < 4; p++) begin
      if (!mask[p])
        continue;
      ahb_read(addr_in_pixels(p), value);
      if (value != 32'(want_in[p]))
        fail($sformatf("%s: IN_PIXELS_%0d is %0d, expected %0d", phase, p, value, want_in[p]));
      ahb_read(addr_out_pixels(p), value);
      if (value != 32'(want_out[p]))
        fail($sformatf("%s: OUT_PIXELS_%0d is %0d, expected %0d", phase, p, value, want_out[p]));
    end
  endtask

  task automatic clear_counters(logic [3:0] mask);
    ahb_write(ADDR_CLEAR, {28'h0, mask});
    for (int p = 0; p < 4; p++)
      if (mask[p])
        counter_epoch[p]++;
  endtask

  // The longer checks run in one helper process, so that each is compiled
  // once however often the tests call it.
  localparam int HELPER_WAIT_DONE = 0;
  localparam int HELPER_STATUS_IDLE = 1;
  localparam int HELPER_COUNTERS = 2;
  localparam int HELPER_SHADOW = 3;

  typedef struct {
    int kind;
    string phase;
    longint number;
    logic [3:0] mask;
  } helper_request_t;

  helper_request_t helper_requests[$];
  int helper_issued = 0;
  int helper_completed = 0;

  task automatic call_helper(int kind, string phase, longint number, logic [3:0] mask);
    helper_request_t request;
    int ticket;
    request.kind = kind;
    request.phase = phase;
    request.number = number;
    request.mask = mask;
    helper_requests.push_back(request);
    helper_issued++;
    ticket = helper_issued;
    wait (helper_completed >= ticket);
  endtask

  task automatic run_helpers();
    helper_request_t request;
    forever begin
      wait (helper_requests.size() > 0);
      request = helper_requests.pop_front();
      case (request.kind)
        HELPER_WAIT_DONE: wait_done_now(request.phase, request.number);
        HELPER_STATUS_IDLE: wait_status_idle_now(request.phase);
        HELPER_COUNTERS: check_counters_now(request.phase, request.mask);
        default: check_shadow_now(request.phase);
      endcase
      helper_completed++;
    end
  endtask

  task automatic wait_done(string phase, longint idle_limit = 20000);
    call_helper(HELPER_WAIT_DONE, phase, idle_limit, 4'h0);
  endtask

  task automatic wait_status_idle(string phase);
    call_helper(HELPER_STATUS_IDLE, phase, 0, 4'h0);
  endtask

  task automatic check_counters(string phase, logic [3:0] mask = 4'hF);
    call_helper(HELPER_COUNTERS, phase, 0, mask);
  endtask

  task automatic check_shadow(string what);
    call_helper(HELPER_SHADOW, what, 0, 4'h0);
  endtask

  // Resets
  task automatic apply_core_reset(int cycles = CORE_RESET_CYCLES);
    @(posedge core_clk);
    #($urandom_range(90, 10) / 100.0 * core_period_ns);
    core_rst_n = 0;
    core_reset_event = 1;
    flush_traffic();
    for (int p = 0; p < 4; p++)
      counter_epoch[p]++;
    #0.001;
    if (s_axis_tready)
      fail("s_axis_tready still high just after core_rst_n asserted");
    if (m_axis_tvalid)
      fail("m_axis_tvalid still high just after core_rst_n asserted");
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1;
  endtask

  task automatic apply_fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    hresetn = 0;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1;
    shadow_reset();
  endtask

  // Both resets fall just after time 0, so that every flop sees an edge
  task automatic start_up();
    #0.1;
    core_rst_n = 0;
    hresetn = 0;
    #(1.3 + $urandom_range(1000, 0) / 1000.0);
    fork
      repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
      repeat (FABRIC_RESET_CYCLES + 2) @(posedge hclk);
    join
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1;
    repeat (4) @(posedge hclk);
    monitors_armed = 1;
  endtask

  // Tests
  // Traffic helpers
  int traffic_width[4] = '{256, 256, 256, 256};
  int traffic_height[4] = '{16, 16, 16, 16};
  bit traffic_enable[4] = '{1, 1, 1, 1};
  int traffic_last_k[4] = '{-1, -1, -1, -1};
  logic [3:0] background_mask = 4'h0;
  bit background_on = 0;

  task automatic configure_all(int width[4], int height[4], logic [3:0] enables);
    for (int p = 0; p < 4; p++) begin
      program_partition(p, width[p], height[p]);
      traffic_width[p] = width[p];
      traffic_height[p] = height[p];
      traffic_enable[p] = enables[p];
    end
    program_enables(enables);
    settle();
  endtask

  function automatic int next_k(int dest);
    int k;
    int stripes;
    stripes = traffic_width[dest] / 128;
    k = $urandom_range(stripes - 1, 0);
    if (stripes > 1 && k == traffic_last_k[dest])
      k = (k + 1) % stripes;
    traffic_last_k[dest] = k;
    return k;
  endfunction

  // one smooth random stripe for each partition of the mask
  function automatic void background_refill();
    stripe_record list[$];
    for (int p = 0; p < 4; p++)
      if (background_mask[p] && feeder_pending[p].size() == 0)
        list.push_back(new_record(make_stripe(p, next_k(p), traffic_width[p], traffic_height[p],
                                              PIXELS_RANDOM, RADIUS_SMOOTH, $urandom_range(12, 5)),
                                  traffic_enable[p]));
    send_stripes(list, 1);
  endfunction

  task automatic run_background();
    while (background_on) begin
      background_refill();
      repeat (32) @(posedge core_clk);
    end
  endtask

  task automatic vary_sink(int low_percent);
    while (traffic_pending()) begin
      sink_ready_percent = $urandom_range(100, low_percent);
      repeat ($urandom_range(800, 200)) @(posedge core_clk);
    end
    sink_ready_percent = 100;
  endtask

  task automatic report_stalls(string phase);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      ahb_read(addr_stall(p), value);
      note($sformatf("%s: STALL_CYCLES_%0d = %0d", phase, p, value));
    end
  endtask

  task automatic wait_accepted(stripe_record record, int beats);
    while (record.accepted < beats && !record.flushed)
      @(posedge core_clk);
  endtask

  // Radius maps that step by at most one
  task automatic test_smooth();
    int width[4];
    int height[4];
    stripe_record list[$];
    for (int p = 0; p < 4; p++) begin
      width[p] = 128 * $urandom_range(3, 2);
      height[p] = $urandom_range(28, 16);
    end
    configure_all(width, height, 4'hF);
    for (int n = 0; n < 3; n++)
      for (int p = 0; p < 4; p++)
        list.push_back(new_record(make_stripe(p, n % (width[p] / 128), width[p], height[p],
                                              PIXELS_RANDOM, RADIUS_SMOOTH, $urandom_range(15, 7))));
    source_gap_percent = 10;
    send_stripes(list, 1);
    fork
      vary_sink(30);
    join_none
    wait_done("smooth");
    wait_status_idle("smooth");
    check_counters("smooth");
    report_stalls("smooth");
  endtask

  // Radius steps larger than one
  task automatic test_steps();
    int width[4] = '{256, 256, 256, 256};
    int height[4] = '{16, 16, 16, 16};
    stripe_record list[$];
    logic [31:0] value;
    configure_all(width, height, 4'hF);
    list.push_back(new_record(make_stripe(0, 0, 256, 16, PIXELS_RANDOM, RADIUS_RANDOM, 7)));
    list.push_back(new_record(make_stripe(1, 1, 256, 16, PIXELS_RANDOM, RADIUS_JUMPY, 9, 25)));
    list.push_back(new_record(make_stripe(2, 0, 256, 16, PIXELS_RANDOM, RADIUS_BLOCKS, 15)));
    list.push_back(new_record(make_stripe(3, 1, 256, 16, PIXELS_RANDOM, RADIUS_RANDOM, 15)));
    list.push_back(new_record(make_stripe(1, 0, 256, 16, PIXELS_CHECKER, RADIUS_JUMPY, 7, 10)));
    send_stripes(list, 1);
    sink_ready_percent = 90;
    wait_done("steps");
    wait_status_idle("steps");
    check_counters("steps");
    report_stalls("steps");
    ahb_read(addr_stall(0), value);
    if (value == 0)
      fail("STALL_CYCLES_0 is 0 after a stripe of random radii");
  endtask

  // r = 7 over whole frames, frame and stripe transitions, minimum height
  task automatic test_edges();
    int width[4] = '{256, 256, 128, 8192};
    int height[4] = '{16, 32, 20, 16};
    stripe_record list[$];
    configure_all(width, height, 4'hF);
    list.push_back(new_record(make_stripe(0, 0, 256, 16, PIXELS_RANDOM, RADIUS_CONSTANT, 7)));
    list.push_back(new_record(make_stripe(0, 1, 256, 16, PIXELS_RANDOM, RADIUS_CONSTANT, 7)));
    list.push_back(new_record(make_stripe(0, 0, 256, 16, PIXELS_CHECKER, RADIUS_CONSTANT, 15)));
    list.push_back(new_record(make_stripe(0, 1, 256, 16, PIXELS_CHECKER, RADIUS_CONSTANT, 15)));
    list.push_back(new_record(make_stripe(1, 0, 256, 32, PIXELS_MAX, RADIUS_CONSTANT, 7)));
    list.push_back(new_record(make_stripe(1, 1, 256, 32, PIXELS_RANDOM, RADIUS_CONSTANT, 7)));
    list.push_back(new_record(make_stripe(2, 0, 128, 20, PIXELS_RANDOM, RADIUS_CONSTANT, 7)));
    list.push_back(new_record(make_stripe(2, 0, 128, 20, PIXELS_RAMP, RADIUS_CONSTANT, 7)));
    list.push_back(new_record(make_stripe(3, 0, 8192, 16, PIXELS_RANDOM, RADIUS_CONSTANT, 7)));
    list.push_back(new_record(make_stripe(3, 63, 8192, 16, PIXELS_RANDOM, RADIUS_CONSTANT, 7)));
    list.push_back(new_record(make_stripe(3, 62, 8192, 16, PIXELS_MAX, RADIUS_CONSTANT, 7)));
    send_stripes(list, 1);
    sink_ready_percent = 95;
    wait_done("edges, first frames");

    width = '{384, 128, 8192, 256};
    height = '{17, 16, 19, 16};
    configure_all(width, height, 4'hF);
    list.delete();
    list.push_back(new_record(make_stripe(0, 2, 384, 17, PIXELS_RANDOM, RADIUS_CONSTANT, 7)));
    list.push_back(new_record(make_stripe(1, 0, 128, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 15)));
    list.push_back(new_record(make_stripe(2, 63, 8192, 19, PIXELS_RANDOM, RADIUS_CONSTANT, 7)));
    list.push_back(new_record(make_stripe(3, 1, 256, 16, PIXELS_RANDOM, RADIUS_TRIANGLE, 7)));
    send_stripes(list, 1);
    wait_done("edges, second frames");
    wait_status_idle("edges");
    check_counters("edges");
  endtask

  // m_axis_tready low for thousands of cycles
  task automatic test_backpressure();
    int width[4] = '{256, 256, 256, 256};
    int height[4] = '{16, 16, 16, 16};
    stripe_record list[$];
    longint waited;
    logic [31:0] value;
    configure_all(width, height, 4'hF);
    for (int n = 0; n < 2; n++)
      for (int p = 0; p < 4; p++)
        list.push_back(new_record(make_stripe(p, (n + p) % 2, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 10)));
    sink_force_low = 1;
    send_stripes(list, 1);
    repeat (7000) @(posedge core_clk);
    waited = source_wait_cycles;
    if (waited < 1000)
      fail($sformatf("input never backed up while m_axis_tready was low (%0d wait cycles)", waited));
    if (!m_axis_tvalid)
      fail("no output offered after 7000 cycles");
    sink_force_low = 0;
    sink_force_high = 1;
    repeat (600) @(posedge core_clk);
    sink_force_high = 0;
    sink_force_low = 1;
    repeat (4000) @(posedge core_clk);
    sink_force_low = 0;
    sink_ready_percent = 40;
    wait_done("backpressure");
    wait_status_idle("backpressure");
    check_counters("backpressure");
    report_stalls("backpressure");
    for (int p = 0; p < 4; p++) begin
      ahb_read(addr_stall(p), value);
      if (value == 0)
        fail($sformatf("STALL_CYCLES_%0d is 0 after long output back-pressure", p));
    end
  endtask

  // Whole stripes per TDEST
  task automatic test_noninterleaved();
    int width[4] = '{256, 256, 256, 256};
    int height[4] = '{16, 16, 16, 16};
    stripe_record list[$];
    configure_all(width, height, 4'hF);
    for (int p = 0; p < 4; p++)
      list.push_back(new_record(make_stripe(p, p % 2, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
    list.push_back(new_record(make_stripe(3, 0, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
    list.push_back(new_record(make_stripe(3, 1, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
    list.push_back(new_record(make_stripe(1, 0, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
    send_stripes(list, 0);
    source_gap_percent = 5;
    fork
      vary_sink(60);
    join_none
    wait_done("noninterleaved");
    wait_status_idle("noninterleaved");
    check_counters("noninterleaved");
  endtask

  // Registers, error responses, configuration timing, disabled partition
  task automatic ahb_pair(bit first_write, bit second_write, logic [11:0] address, logic [31:0] data,
                          output logic [31:0] second_data);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = first_write;
    hsize = HSIZE_WORD;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hwrite = second_write;
    hwdata = data;
    @(posedge hclk);
    if (!hreadyout || hresp)
      fail("first of two back-to-back transfers got a wait state or an ERROR");
    #(DRIVE_DELAY_NS);
    htrans = HTRANS_IDLE;
    hwdata = data;
    @(posedge hclk);
    // a WIDTH or HEIGHT write waits one cycle while its value is checked
    if (second_write && (address[3:0] == 4'h0 || address[3:0] == 4'h4) && address[7:4] != 4'h0) begin
      if (hreadyout || hresp)
        fail("second of two back-to-back transfers, a checked write, got no wait state or an ERROR");
      @(posedge hclk);
    end
    if (!hreadyout || hresp)
      fail("second of two back-to-back transfers got a wait state or an ERROR");
    second_data = hrdata;
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped[$] = '{12'h018, 12'h01C, 12'h028, 12'h04C, 12'h050, 12'h0FC, 12'h10C,
                                 12'h13C, 12'h140, 12'h200, 12'h800, 12'hFFC};
    logic [11:0] read_only[$] = '{ADDR_ID, ADDR_STATUS, 12'h100, 12'h114, 12'h128, 12'h130};
    int bad_width[$] = '{0, 100, 200, 127, 8320, 16256};
    int bad_height[$] = '{0, 1, 15};
    logic [3:0] enables[$] = '{4'h5, 4'hA, 4'hF, 4'h0, 4'h3};

    // reset values
    ahb_expect(ADDR_ID, ID_VALUE, "ID");
    settle();
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    ahb_expect(ADDR_CLEAR, 32'h0, "COUNTER_CLEAR after reset");
    for (int p = 0; p < 4; p++) begin
      ahb_expect(addr_width(p), WIDTH_RESET, "WIDTH after reset");
      ahb_expect(addr_height(p), HEIGHT_RESET, "HEIGHT after reset");
      ahb_expect(addr_in_pixels(p), 0, "IN_PIXELS after reset");
      ahb_expect(addr_out_pixels(p), 0, "OUT_PIXELS after reset");
      ahb_expect(addr_stall(p), 0, "STALL_CYCLES after reset");
    end

    // read and write
    foreach (enables[i]) begin
      program_enables(enables[i]);
      ahb_expect(ADDR_CTRL, {28'h0, enables[i]}, "CTRL write and read");
    end
    for (int p = 0; p < 4; p++) begin
      program_partition(p, 128, 16);
      check_shadow("smallest frame");
      program_partition(p, 8192, 8191);
      check_shadow("largest frame");
      program_partition(p, 128 * $urandom_range(64, 1), $urandom_range(8191, 16));
    end
    check_shadow("random frame sizes");
    ahb_write(ADDR_CLEAR, 32'hF);
    ahb_expect(ADDR_CLEAR, 32'h0, "COUNTER_CLEAR reads 0 after a write");

    // error responses, each leaving the registers as they were
    program_enables(4'h6);
    for (int p = 0; p < 4; p++)
      program_partition(p, 1024 + 128 * p, 100 + p);
    for (int size = 0; size < 8; size++)
      if (size != HSIZE_WORD) begin
        ahb_transfer(1, ADDR_CTRL, 32'h9, 3'(size), 1, value);
        ahb_transfer(0, ADDR_ID, 32'h0, 3'(size), 1, value);
        ahb_transfer(1, addr_width(1), 32'd2048, 3'(size), 1, value);
      end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_write(ADDR_CTRL + 12'(offset), 32'h9, 1);
      ahb_transfer(0, ADDR_ID + 12'(offset), 32'h0, HSIZE_WORD, 1, value);
      ahb_write(addr_height(2) + 12'(offset), 32'd64, 1);
    end
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], $urandom, 1);
      ahb_transfer(0, unmapped[i], 32'h0, HSIZE_WORD, 1, value);
    end
    foreach (read_only[i])
      ahb_write(read_only[i], 32'hFFFF_FFFF, 1);
    foreach (bad_width[i])
      ahb_write(addr_width(i % 4), bad_width[i], 1);
    foreach (bad_height[i])
      ahb_write(addr_height(i % 4), bad_height[i], 1);
    program_partition(3, 8192, 16);
    ahb_write(addr_width(3), 8320, 1);
    ahb_write(addr_height(3), 15, 1);
    check_shadow("after ERROR responses");
    ahb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_expect(12'h100, 0, "IN_PIXELS_0 after a write");

    // BUSY, deselected and not-ready address phases do nothing
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1;
    haddr = ADDR_CTRL;
    htrans = HTRANS_BUSY;
    hwrite = 1;
    hsize = HSIZE_WORD;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    htrans = HTRANS_IDLE;
    hwdata = 32'hF;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 0;
    htrans = HTRANS_NONSEQ;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1;
    htrans = HTRANS_IDLE;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hready_hold = 1;
    htrans = HTRANS_NONSEQ;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hready_hold = 0;
    htrans = HTRANS_IDLE;
    @(posedge hclk);
    check_shadow("after BUSY, deselected and stalled address phases");

    // back-to-back transfers on one address
    ahb_pair(1, 0, ADDR_CTRL, 32'h9, value);
    shadow_enable = 4'h9;
    if (value !== 32'h9)
      fail($sformatf("read right behind a write of CTRL gave 0x%08h, expected 0x9", value));
    ahb_pair(0, 1, addr_height(1), 32'd777, value);
    shadow_height[1] = 777;
    check_shadow("after back-to-back transfers");
  endtask

  task automatic test_config_timing();
    int width[4] = '{256, 384, 256, 512};
    int height[4] = '{16, 16, 16, 16};
    stripe_record first_stripe;
    stripe_record second_stripe;
    stripe_record third_stripe;
    stripe_record kept;
    stripe_record dropped;
    stripe_record resumed;
    stripe_record race_first;
    stripe_record race_second;
    stripe_record list[$];
    longint base_in;
    longint base_out;
    longint in_at_write;
    longint out_at_write;
    longint in_after;
    longint out_after;
    logic [31:0] in_value;
    logic [31:0] out_value;
    longint total_in;
    longint total_out;

    configure_all(width, height, 4'hF);
    clear_counters(4'hF);
    settle();
    first_stripe = new_record(make_stripe(0, 1, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
    kept = new_record(make_stripe(1, 2, 384, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
    race_first = new_record(make_stripe(3, 0, 512, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
    race_second = new_record(make_stripe(3, 1, 512, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
    base_in = accepted_pixels[3];
    base_out = output_pixels[3];
    list = '{first_stripe, kept, race_first, race_second};
    send_stripes(list, 1);
    sink_ready_percent = 90;
    fork
      begin
        // a stripe keeps the frame size it started with
        wait_accepted(first_stripe, 60);
        program_partition(0, 384, 20);
        settle();
        second_stripe = new_record(make_stripe(0, 1, 384, 20, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
        send_stripes('{second_stripe}, 1);
        wait_accepted(second_stripe, 1);
        program_partition(0, 512, 18);
        settle();
        third_stripe = new_record(make_stripe(0, 3, 512, 18, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
        send_stripes('{third_stripe}, 1);
      end
      begin
        // enable cleared mid-stripe takes effect at the next stripe
        wait_accepted(kept, 60);
        program_enables(4'b1101);
        settle();
        dropped = new_record(make_stripe(1, 0, 384, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9), 0);
        send_stripes('{dropped}, 1);
        wait_accepted(dropped, BEATS_IN * 16);
        program_enables(4'hF);
        settle();
        resumed = new_record(make_stripe(1, 1, 384, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
        send_stripes('{resumed}, 1);
      end
      begin
        // counter clear racing with increments
        while (race_first.received < 64 || race_second.accepted < 100)
          @(posedge core_clk);
        in_at_write = accepted_pixels[3] - base_in;
        out_at_write = output_pixels[3] - base_out;
        ahb_write(ADDR_CLEAR, 32'h8);
        settle();
        in_after = accepted_pixels[3] - base_in;
        out_after = output_pixels[3] - base_out;
      end
    join
    wait_done("configuration timing");
    wait_status_idle("configuration timing");
    check_counters("configuration timing", 4'b0111);

    // The clear lands somewhere between the write and the settle time; the
    // input queue (128 words) and the output path bound what was in flight.
    total_in = 2 * STRIPE_IN * 16;
    total_out = 2 * STRIPE_OUT * 16;
    ahb_read(addr_in_pixels(3), in_value);
    ahb_read(addr_out_pixels(3), out_value);
    note($sformatf("clear racing: IN_PIXELS_3 %0d, allowed %0d..%0d; OUT_PIXELS_3 %0d, allowed %0d..%0d",
                   in_value, total_in - in_after, total_in - in_at_write + 1100,
                   out_value, total_out - out_after - 1100, total_out - out_at_write));
    if (longint'(in_value) < total_in - in_after || longint'(in_value) > total_in - in_at_write + 1100)
      fail($sformatf("IN_PIXELS_3 is %0d after a clear during traffic, outside %0d..%0d",
                     in_value, total_in - in_after, total_in - in_at_write + 1100));
    if (longint'(out_value) < total_out - out_after - 1100 || longint'(out_value) > total_out - out_at_write)
      fail($sformatf("OUT_PIXELS_3 is %0d after a clear during traffic, outside %0d..%0d",
                     out_value, total_out - out_after - 1100, total_out - out_at_write));
    if (shadow_width[0] != 512 || shadow_height[0] != 18)
      fail("frame size of partition 0 lost");
  endtask

  task automatic test_disabled_partition();
    int width[4] = '{256, 256, 256, 256};
    int height[4] = '{16, 16, 16, 16};
    stripe_record list[$];
    stripe_record lone;
    logic [31:0] status;
    configure_all(width, height, 4'b1011);
    clear_counters(4'hF);
    settle();
    for (int p = 0; p < 4; p++)
      list.push_back(new_record(make_stripe(p, p % 2, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9), p != 2));
    list.push_back(new_record(make_stripe(2, 0, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9), 0));
    list.push_back(new_record(make_stripe(0, 0, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
    send_stripes(list, 1);
    sink_ready_percent = 100;
    wait_accepted(list[2], 2 * BEATS_IN);
    settle();
    read_status(status);
    if (status[11:8] != 4'b0100)
      fail($sformatf("STATUS discarding is 0x%h while partition 2 discards a stripe, expected 0x4", status[11:8]));
    if (status[3:0] != 4'b1011)
      fail($sformatf("STATUS busy is 0x%h while partitions 0, 1 and 3 stream, expected 0xb", status[3:0]));
    wait_done("disabled partition");
    wait_status_idle("disabled partition");
    check_counters("disabled partition");

    // alone, a discarded stripe must go at full rate
    source_gap_percent = 0;
    disabled_dest = 2;
    disabled_wait_cycles = 0;
    lone = new_record(make_stripe(2, 1, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9), 0);
    send_stripes('{lone}, 0);
    wait_accepted(lone, BEATS_IN * 16);
    note($sformatf("discarded stripe alone: s_axis_tready low in %0d cycles", disabled_wait_cycles));
    if (disabled_wait_cycles > 2)
      fail($sformatf("s_axis_tready low in %0d cycles of a stripe for a disabled partition", disabled_wait_cycles));
    disabled_dest = -1;

    program_enables(4'hF);
    traffic_enable[2] = 1;
    settle();
    send_stripes('{new_record(make_stripe(2, 1, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9))}, 1);
    wait_done("partition re-enabled");
    check_counters("partition re-enabled");
  endtask

  task automatic test_ahb();
    test_registers();
    test_config_timing();
    test_disabled_partition();
    check_shadow("end of test");
  endtask

  // Core reset alone at every phase of a stream transfer
  task automatic test_reset_core();
    int width[4] = '{8192, 8192, 8192, 8192};
    int height[4] = '{16, 16, 16, 16};
    logic [3:0] targets[$] = '{4'b1100, 4'b0101, 4'b1111, 4'b1010, 4'b0011, 4'b1110, 4'b1001};
    bit seen_input[4] = '{0, 0, 0, 0};
    bit seen_output[4] = '{0, 0, 0, 0};
    logic [3:0] phase;
    longint waited;
    real fraction;
    stripe_record list[$];

    configure_all(width, height, 4'hF);
    background_mask = 4'hF;
    background_on = 1;
    fork
      run_background();
    join_none
    foreach (targets[i]) begin
      source_gap_percent = targets[i][3] ? 10 : 40;
      sink_force_low = !targets[i][0];
      sink_force_high = targets[i][0];
      waited = 0;
      // {s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready} at the reset
      do begin
        @(posedge core_clk);
        fraction = $urandom_range(90, 5) / 100.0;
        #(fraction * core_period_ns);
        phase = {s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready};
        waited++;
      end while (phase != targets[i] && waited < 15000);
      seen_input[phase[3:2]] = 1;
      seen_output[phase[1:0]] = 1;
      note($sformatf("core reset with s_axis valid/ready %b, m_axis valid/ready %b, %0.2f into the cycle",
                     phase[3:2], phase[1:0], fraction));
      sink_force_low = 0;
      sink_force_high = 0;
      sink_ready_percent = 85;
      source_gap_percent = 0;
      core_rst_n = 0;
      apply_core_reset_refill();
      ahb_expect(ADDR_CTRL, {28'h0, shadow_enable}, "CTRL right after core reset");
      check_shadow("registers after core reset");
    end
    if (!seen_input[2'b11] || !seen_input[2'b10] || !seen_input[2'b01])
      fail("core reset not applied at every s_axis phase (valid and ready, valid alone, ready alone)");
    if (!seen_output[2'b11] || !seen_output[2'b10] || !seen_output[2'b01] || !seen_output[2'b00])
      fail("core reset not applied at every m_axis phase");

    background_on = 0;
    source_gap_percent = 10;
    wait_done("reset_core traffic");
    wait_status_idle("reset_core traffic");

    // counters clear with the core
    apply_core_reset();
    settle();
    for (int p = 0; p < 4; p++) begin
      ahb_expect(addr_in_pixels(p), 0, "IN_PIXELS after core reset");
      ahb_expect(addr_out_pixels(p), 0, "OUT_PIXELS after core reset");
      ahb_expect(addr_stall(p), 0, "STALL_CYCLES after core reset");
    end
    check_shadow("registers after core reset");
    for (int p = 0; p < 4; p++)
      list.push_back(new_record(make_stripe(p, next_k(p), 8192, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
    send_stripes(list, 1);
    wait_done("after core reset");
    check_counters("after core reset");
  endtask

  // core reset with new stripes offered from its release on
  task automatic apply_core_reset_refill();
    core_reset_event = 1;
    flush_traffic();
    for (int p = 0; p < 4; p++)
      counter_epoch[p]++;
    #0.001;
    if (s_axis_tready)
      fail("s_axis_tready still high just after core_rst_n asserted");
    if (m_axis_tvalid)
      fail("m_axis_tvalid still high just after core_rst_n asserted");
    if (background_on)
      background_refill();
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1;
  endtask

  // Fabric reset alone
  task automatic test_reset_fabric();
    int width[4] = '{256, 256, 256, 256};
    int height[4] = '{24, 24, 24, 24};
    stripe_record first[$];
    stripe_record dropped[$];
    stripe_record last[$];
    logic [31:0] status;
    logic [31:0] counts[4];
    configure_all(width, height, 4'hF);
    for (int p = 0; p < 4; p++)
      first.push_back(new_record(make_stripe(p, 0, 256, 24, PIXELS_RANDOM, RADIUS_SMOOTH, 10)));
    send_stripes(first, 1);
    sink_ready_percent = 80;
    for (int p = 0; p < 4; p++)
      wait_accepted(first[p], 6 * BEATS_IN);
    #($urandom_range(2400, 100) / 1000.0);
    fork
      apply_fabric_reset();
      begin
        // ignored while in reset
        @(posedge hclk);
        ahb_write(addr_width(0), 128);
        ahb_write(ADDR_CTRL, 32'h0);
      end
    join
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL in the first cycle after hresetn", 1, 2);
    check_shadow("registers after hresetn");
    ahb_expect(ADDR_ID, ID_VALUE, "ID after hresetn");

    // the running stripes finish, the next ones are discarded
    settle();
    for (int p = 0; p < 4; p++)
      dropped.push_back(new_record(make_stripe(p, 1, 256, 24, PIXELS_RANDOM, RADIUS_SMOOTH, 10), 0));
    send_stripes(dropped, 1);
    for (int p = 0; p < 4; p++)
      wait_accepted(dropped[p], BEATS_IN);
    settle();
    read_status(status);
    if (status[11:8] != 4'hF)
      fail($sformatf("STATUS discarding is 0x%h after hresetn disabled every partition", status[11:8]));
    wait_done("hresetn in traffic");
    for (int p = 0; p < 4; p++)
      wait_accepted(dropped[p], BEATS_IN * 24);

    configure_all(width, height, 4'hF);
    for (int p = 0; p < 4; p++)
      last.push_back(new_record(make_stripe(p, 1, 256, 24, PIXELS_RANDOM, RADIUS_SMOOTH, 10)));
    send_stripes(last, 1);
    wait_done("after hresetn");
    wait_status_idle("after hresetn");
    check_counters("after hresetn");

    // idle fabric reset, written in its first cycle; the counters live on
    for (int p = 0; p < 4; p++)
      ahb_read(addr_in_pixels(p), counts[p]);
    #($urandom_range(2400, 100) / 1000.0);
    apply_fabric_reset();
    ahb_write(ADDR_CTRL, 32'h5, 0, 1, 2);
    shadow_enable = 4'h5;
    check_shadow("registers after an idle hresetn");
    settle();
    for (int p = 0; p < 4; p++)
      ahb_expect(addr_in_pixels(p), counts[p], "IN_PIXELS across hresetn");
  endtask

  // Both resets, alone and together, swept across the configuration handshake
  task automatic test_reset_both();
    int width[4];
    int height[4];
    stripe_record probe;
    stripe_record list[$];
    logic [31:0] status;
    bit enable3;
    string kinds[3] = '{"core", "fabric", "both"};

    for (int p = 0; p < 4; p++) begin
      width[p] = 128 * $urandom_range(64, 8);
      height[p] = $urandom_range(20, 16);
    end
    configure_all(width, height, 4'b0111);
    traffic_enable[3] = 0;
    background_mask = 4'b0111;
    background_on = 1;
    fork
      run_background();
    join_none
    source_gap_percent = 10;
    sink_ready_percent = 85;
    repeat (800) @(posedge core_clk);

    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s reset, swept over 9 core cycles after a CTRL write", kinds[kind]));
      for (int offset = 0; offset < 9; offset++) begin
        enable3 = !shadow_enable[3];
        ahb_write(ADDR_CTRL, {28'h0, enable3, 3'b111});
        shadow_enable = {enable3, 3'b111};
        @(posedge core_clk);
        #(offset * core_period_ns + $urandom_range(90, 10) / 100.0 * core_period_ns);
        // after a fabric reset the core may start stripes with reset values
        if (kind != 0)
          uncertain_hold++;
        case (kind)
          0: apply_core_reset_refill_now();
          1: apply_fabric_reset();
          default: apply_both_resets_refill();
        endcase
        if (kind != 0) begin
          // frame size first, so that no stripe starts enabled with the reset size
          ahb_write(addr_width(0), traffic_width[0], 0, 1, 2);
          shadow_width[0] = traffic_width[0];
          ahb_write(addr_height(0), traffic_height[0]);
          shadow_height[0] = traffic_height[0];
          for (int p = 1; p < 4; p++)
            program_partition(p, traffic_width[p], traffic_height[p]);
          program_enables(4'b0111);
        end else begin
          ahb_expect(ADDR_CTRL, {28'h0, shadow_enable}, "CTRL right after core reset");
        end
        if (kind != 0) begin
          uncertain_hold--;
          uncertain_until = $realtime + SETTLE_NS;
        end
        ahb_expect(ADDR_CTRL, {28'h0, shadow_enable}, $sformatf("CTRL after %s reset", kinds[kind]));
        ahb_expect(addr_width(0), shadow_width[0], $sformatf("WIDTH_0 after %s reset", kinds[kind]));
        ahb_expect(addr_height(3), shadow_height[3], $sformatf("HEIGHT_3 after %s reset", kinds[kind]));
        traffic_enable[3] = shadow_enable[3];

        // the enable of partition 3 seen by the core
        settle();
        probe = new_record(make_stripe(3, next_k(3), traffic_width[3], traffic_height[3],
                                       PIXELS_RANDOM, RADIUS_SMOOTH, 9), shadow_enable[3]);
        probe.burst = !shadow_enable[3];
        send_stripes('{probe}, 1);
        wait_accepted(probe, BEATS_IN);
        settle();
        read_status(status);
        if (status[11] != !shadow_enable[3])
          fail($sformatf("%s reset at offset %0d: partition 3 %s its stripe (STATUS 0x%03h), CTRL enable is %0d",
                         kinds[kind], offset, status[11] ? "discards" : "keeps", status[11:0], shadow_enable[3]));
        repeat ($urandom_range(150, 0)) @(posedge core_clk);
      end
    end
    check_shadow("registers after the reset sweep");

    background_on = 0;
    wait_done("reset sweep traffic");
    wait_status_idle("reset sweep traffic");
    height = '{16, 16, 16, 16};
    configure_all(width, height, 4'hF);
    clear_counters(4'hF);
    settle();
    for (int p = 0; p < 4; p++)
      list.push_back(new_record(make_stripe(p, next_k(p), width[p], 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
    send_stripes(list, 1);
    wait_done("after the reset sweep");
    check_counters("after the reset sweep");

    // hresetn inside a longer core reset
    // The fabric reset zeroes the snapshot and a core in reset takes no new
    // one, so status reads give zero until the core is released.
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 0;
    core_reset_event = 1;
    flush_traffic();
    for (int p = 0; p < 4; p++)
      counter_epoch[p]++;
    apply_fabric_reset();
    settle();
    read_status(status);
    if (status[11:0] != 0)
      fail($sformatf("STATUS is 0x%03h after hresetn with the core still in reset", status[11:0]));
    for (int p = 0; p < 4; p++) begin
      ahb_expect(addr_in_pixels(p), 0, "IN_PIXELS after hresetn with the core still in reset");
      ahb_expect(addr_out_pixels(p), 0, "OUT_PIXELS after hresetn with the core still in reset");
      ahb_expect(addr_stall(p), 0, "STALL_CYCLES after hresetn with the core still in reset");
    end
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1;
    settle();
    for (int p = 0; p < 4; p++)
      ahb_expect(addr_in_pixels(p), 0, "IN_PIXELS after both resets");
  endtask

  task automatic apply_core_reset_refill_now();
    int saved_gap;
    saved_gap = source_gap_percent;
    source_gap_percent = 0;
    core_rst_n = 0;
    apply_core_reset_refill();
    source_gap_percent = saved_gap;
  endtask

  task automatic apply_both_resets_refill();
    fork
      apply_core_reset_refill_now();
      apply_fabric_reset();
    join
  endtask

  // Stripes drain with no further input; stall between back-to-back stripes
  task automatic test_drain();
    int width[4] = '{256, 256, 256, 256};
    int height[4] = '{20, 20, 20, 20};
    stripe_record list[$];
    stripe_record per_dest[4][$];
    logic [31:0] value;
    logic [31:0] previous[4] = '{0, 0, 0, 0};
    longint deadline;
    configure_all(width, height, 4'hF);
    for (int p = 0; p < 4; p++)
      list.push_back(new_record(make_stripe(p, p % 2, 256, 20, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
    send_stripes(list, 1);
    wait_done("drain with the input stopped");
    wait_status_idle("drain with the input stopped");

    width = '{512, 512, 512, 512};
    height = '{16, 16, 16, 16};
    configure_all(width, height, 4'hF);
    clear_counters(4'hF);
    settle();
    list.delete();
    for (int n = 0; n < 4; n++)
      for (int p = 0; p < 4; p++) begin
        list.push_back(new_record(make_stripe(p, n, 512, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
        per_dest[p].push_back(list[list.size() - 1]);
      end
    source_gap_percent = 0;
    sink_force_high = 1;
    deadline = core_cycle + 40000;
    send_stripes(list, 1);

    // The input stall of a stripe change comes while the previous stripe
    // flushes, so it has happened by the time that stripe's last row leaves.
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < 4; p++)
        while (!per_dest[p][n].done && !per_dest[p][n].flushed && core_cycle < deadline)
          @(posedge core_clk);
      settle();
      for (int p = 0; p < 4; p++) begin
        ahb_read(addr_stall(p), value);
        note($sformatf("partition %0d: STALL_CYCLES %0d after stripe %0d, %0d more than after the previous one",
                       p, value, n, value - previous[p]));
        if (value - previous[p] > 1800)
          fail($sformatf("partition %0d stalls its input %0d cycles at one stripe change", p, value - previous[p]));
        previous[p] = value;
      end
    end
    wait_done("back-to-back stripes");
    sink_force_high = 0;
    check_counters("back-to-back stripes");
  endtask

  // Vectors from the reference model file
  task automatic test_model();
    int file;
    string line;
    int dest;
    int k;
    int width;
    int height;
    int last;
    int items;
    logic [191:0] in_data;
    logic [159:0] out_data;
    logic [6:0] user;
    in_beat_t in_beat;
    out_beat_t out_beat;
    stripe_record current;
    stripe_record loaded[$];
    stripe_record segment[$];
    vbe_ref::stripe model;
    int segment_width[4];
    int segment_height[4];
    bit used[4];
    int index;
    int disagreements;
    bit bad;

    file = $fopen("tests/cases/model_vectors.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/model_vectors.txt");
      return;
    end
    // a stripe ends at the next S line, at an E line or at the end of the file
    current = null;
    bad = 0;
    while (!bad) begin
      items = $fgets(line, file);
      if (items > 0 && (line.len() == 0 || line[0] == "#" || line[0] == "\n"))
        continue;
      if (current != null && (items <= 0 || line[0] == "S" || line[0] == "E")) begin
        if (current.beats.size() != BEATS_IN * current.height || current.expected.size() != BEATS_OUT * current.height) begin
          fail($sformatf("stripe %0d of the vectors file has %0d input and %0d output beats", loaded.size(),
                         current.beats.size(), current.expected.size()));
          bad = 1;
          break;
        end
        current.model.load_beats(current.beats);
        current.model.output_beats(current.model_expected);
        current.has_model_expected = 1;
        disagreements = 0;
        foreach (current.expected[i])
          if (current.expected[i] != current.model_expected[i]) begin
            if (disagreements == 0)
              fail($sformatf("vectors file and SV model disagree on stripe %0d (tdest %0d k %0d) row %0d beat %0d: file %h, model %h",
                             loaded.size(), current.dest, current.k, i / BEATS_OUT, i % BEATS_OUT,
                             current.expected[i], current.model_expected[i]));
            disagreements++;
          end
        loaded.push_back(current);
        current = null;
      end
      if (items <= 0)
        break;
      case (line[0])
        "S": begin
          items = $sscanf(line, "S %d %d %d %d", dest, k, width, height);
          model = new(dest, k, width, height);
          current = new_record(model);
          bad = items != 4;
        end
        "I": begin
          items = $sscanf(line, "I %h %d %h", in_data, last, user);
          bad = current == null || items != 3;
          if (!bad) begin
            in_beat.data = in_data;
            in_beat.last = 1'(last);
            in_beat.user = user;
            in_beat.dest = 2'(current.dest);
            current.beats.push_back(in_beat);
          end
        end
        "O": begin
          items = $sscanf(line, "O %h %d %h", out_data, last, user);
          bad = current == null || items != 3;
          if (!bad) begin
            out_beat.data = out_data;
            out_beat.last = 1'(last);
            out_beat.user = user;
            current.expected.push_back(out_beat);
          end
        end
        "E": ;
        default: bad = 1;
      endcase
      if (bad)
        fail($sformatf("vectors file line not understood: %s", line));
    end
    $fclose(file);
    note($sformatf("%0d stripes read from the vectors file", loaded.size()));
    if (loaded.size() == 0) begin
      fail("no stripes in the vectors file");
      return;
    end

    // in runs of stripes that share each partition's frame size
    index = 0;
    sink_ready_percent = 90;
    while (index < loaded.size()) begin
      segment.delete();
      used = '{0, 0, 0, 0};
      while (index < loaded.size()) begin
        current = loaded[index];
        if (used[current.dest] && (segment_width[current.dest] != current.width ||
                                   segment_height[current.dest] != current.height))
          break;
        used[current.dest] = 1;
        segment_width[current.dest] = current.width;
        segment_height[current.dest] = current.height;
        segment.push_back(current);
        index++;
      end
      for (int p = 0; p < 4; p++)
        if (used[p] && (shadow_width[p] != segment_width[p] || shadow_height[p] != segment_height[p]))
          program_partition(p, segment_width[p], segment_height[p]);
      program_enables(4'hF);
      settle();
      send_stripes(segment, 1);
      wait_done("vectors file");
    end
  endtask

  // Power virus and throughput
  task automatic test_workload();
    int width[4] = '{384, 384, 384, 384};
    int height[4] = '{64, 64, 64, 64};
    stripe_record list[$];
    logic [31:0] value;
    logic [31:0] start_value[4];
    logic [31:0] end_value[4];
    longint start_cycle[4];
    longint end_cycle[4];
    realtime window_start;
    realtime window_end;
    real rate;
    configure_all(width, height, 4'hF);
    for (int p = 0; p < 4; p++)
      list.push_back(new_record(make_stripe(p, 1, 384, 64, PIXELS_RANDOM, RADIUS_TRIANGLE, 7)));
    source_gap_percent = 0;
    sink_force_high = 1;
    send_stripes(list, 1);

    // window well inside every partition's stripe
    for (int p = 0; p < 4; p++)
      do begin
        ahb_read(addr_in_pixels(p), value);
      end while (value < 1000);
    window_start = $realtime;
    for (int p = 0; p < 4; p++) begin
      ahb_read(addr_in_pixels(p), value);
      ahb_poll_change(addr_in_pixels(p), value, start_value[p], start_cycle[p]);
    end
    repeat (STRIPE_IN * 64 - 1800 - int'(start_value[0])) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      ahb_read(addr_in_pixels(p), value);
      ahb_poll_change(addr_in_pixels(p), value, end_value[p], end_cycle[p]);
    end
    window_end = $realtime;
    rate = 0.0;
    for (int p = 0; p < 4; p++) begin
      if (end_value[p] >= STRIPE_IN * 64)
        fail($sformatf("throughput window ran past the end of partition %0d's stripe", p));
      note($sformatf("partition %0d: %0d pixels in %0d cycles", p, end_value[p] - start_value[p],
                     end_cycle[p] - start_cycle[p]));
      rate += real'(end_value[p] - start_value[p]) / real'(end_cycle[p] - start_cycle[p]);
    end
    $display("FIGURE pixels_per_cycle %0.3f", rate);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    wait_done("workload");
    sink_force_high = 0;
    check_counters("workload");
  endtask

  task automatic run_test();
    case (test_name)
      "smooth": test_smooth();
      "steps": test_steps();
      "edges": test_edges();
      "backpressure": test_backpressure();
      "noninterleaved": test_noninterleaved();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "drain": test_drain();
      "model": test_model();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    real hclk_phase;
    int seed;
    longint watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed = 0;
    foreach (test_name[i])
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hclk_phase = $urandom_range(2499, 0) / 1000.0;
    note($sformatf("test %s, core_clk %0.4f ns, hclk %0.1f ns, hclk phase %0.3f ns, seed %0d",
                   test_name, core_period_ns, hclk_period_ns, hclk_phase, seed));
    watchdog_ns = 150000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      run_core_clock();
      run_hclk(hclk_phase);
      run_feeder();
      run_ahb_master();
      run_helpers();
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
        for (int dest = 0; dest < 4; dest++)
          note($sformatf("tdest %0d: %0d stripes pending", dest, expected_queue[dest].size()));
        note($sformatf("%0d input beats not sent", source_queue.size()));
        finish_run();
      end
    join_none
    start_up();
    run_test();
    finish_run();
  end

endmodule
