--- a/tb/vbe_tb.sv
+++ b/tb/vbe_tb.sv
@@ -441,8 +441,17 @@
   logic [10:0] scan_in = '0;
   logic [10:0] scan_out;
 
-  // Single slave on the bus, so its own hreadyout closes the data phase
-  assign hready = hreadyout && !hready_hold;
+  // A second slave shares the bus. It is always ready with OKAY, and the
+  // slave that owns the data phase drives HREADY, as in an AHB-Lite
+  // interconnect. Unless a test selects it, the engine alone is on the bus.
+  logic other_select = 0;
+  logic other_owns = 0;
+
+  assign hready = other_owns ? 1'b1 : (hreadyout && !hready_hold);
+
+  always @(posedge hclk)
+    if (hready)
+      other_owns <= other_select;
 
   vbe_top dut (
     .core_clk(core_clk),
@@ -477,6 +486,22 @@
     .scan_out(scan_out)
   );
 
+  // s_axis_tready after a release
+  // Core reset alone with hclk running (Shetland-VBE interface, Core reset alone)
+  localparam real TREADY_AFTER_CORE_NS = 17.6;
+  // From hresetn rising when core_rst_n rose first (Shetland-VBE interface, First transfer after a reset)
+  localparam real TREADY_AFTER_FABRIC_NS = 30.1;
+
+  bit tready_watch = 0;
+  bit tready_awaited = 0;
+  bit tready_after_fabric = 0;
+  realtime core_release_time = 0;
+  realtime fabric_release_time = 0;
+  int tready_core_count = 0;
+  int tready_fabric_count = 0;
+  longint tready_core_worst_ps = 0;
+  longint tready_fabric_worst_ps = 0;
+
   // Results
   string test_name = "smooth";
   int error_count = 0;
@@ -497,6 +522,10 @@
   endfunction
 
   task automatic finish_run();
+    if (tready_core_count > 0)
+      $display("FIGURE tready_after_core_reset_ps %0d", tready_core_worst_ps);
+    if (tready_fabric_count > 0)
+      $display("FIGURE tready_after_fabric_reset_ps %0d", tready_fabric_worst_ps);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -873,6 +902,10 @@
   endtask
 
   // Clocks
+  // core_clock_held stretches the low phase of core_clk, and the first rising
+  // edge comes as soon as it is released.
+  bit core_clock_held = 0;
+
   task automatic run_core_clock();
     realtime origin;
     longint edges;
@@ -881,6 +914,10 @@
     forever begin
       edges++;
       #(origin + edges * core_period_ns / 2.0 - $realtime);
+      if (core_clock_held && !core_clk) begin
+        wait (!core_clock_held);
+        origin = $realtime - edges * core_period_ns / 2.0;
+      end
       core_clk = ~core_clk;
     end
   endtask
@@ -943,7 +980,9 @@
     ahb_requests.push_back(request);
     ahb_issued++;
     ticket = ahb_issued;
-    wait (ahb_completed >= ticket);
+    // A wait on the counter itself keeps every caller on one trigger.
+    while (ahb_completed < ticket)
+      @(ahb_completed);
     rdata = ahb_results[ticket];
     ahb_results.delete(ticket);
   endtask
@@ -1222,7 +1261,8 @@
     helper_requests.push_back(request);
     helper_issued++;
     ticket = helper_issued;
-    wait (helper_completed >= ticket);
+    while (helper_completed < ticket)
+      @(helper_completed);
   endtask
 
   task automatic run_helpers();
@@ -2513,12 +2553,13 @@
   endtask
 
   // Clear and mismatch on one core_clk edge
-  // Each try inverts every enable in CTRL and then writes COUNTER_CLEAR while
-  // the core is in reset. The capture that ends the reset brings the old
-  // enables, and both writes wait for the transfer after it. Four
+  // Each try starts from a core reset and waits for s_axis_tready. It then
+  // holds core_clk low, inverts every enable in CTRL and writes COUNTER_CLEAR.
+  // A transfer launched before the hold cannot be acknowledged during it, so
+  // both writes ride on the next one and land on the same core_clk edge. Four
   // stripe-start beats with tlast (each a mismatch), one for each TDEST, are
-  // offered at a swept offset after s_axis_tready rises, and STATUS
-  // discarding then says which enable judged each of them.
+  // offered at a swept offset after core_clk restarts, and STATUS discarding
+  // then says which enable judged each of them.
   task automatic tlast_clear_sweep();
     stripe_record train[4];
     vbe_ref::stripe model;
@@ -2540,7 +2581,7 @@
     sink_force_low = 1;
     program_enables(4'b0101);
     settle();
-    for (int offset = -1; offset <= 16; offset++) begin
+    for (int offset = 0; offset <= 17; offset++) begin
       new_enable = ~shadow_enable;
       @(posedge core_clk);
       #(DRIVE_DELAY_NS);
@@ -2562,30 +2603,28 @@
         train[i].beats.push_back(beat);
         register_stripe(train[i]);
       end
+      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
+      #(DRIVE_DELAY_NS);
+      core_rst_n = 1;
+      waited = 0;
+      do begin
+        @(posedge core_clk);
+        waited++;
+      end while (!s_axis_tready && waited < 200);
 
-      // both writes land while the handshake waits for the core
-      repeat (6) @(posedge hclk);
+      // both writes wait for one transfer while core_clk is held
+      core_clock_held = 1;
+      repeat (4) @(posedge hclk);
       program_enables(new_enable);
       clear_counters(4'hF);
-      if (offset < 0)
-        foreach (train[i])
-          push_beats(train[i], 0, 0);
-      repeat (2) @(posedge hclk);
+      @(posedge hclk);
+      #($urandom_range(99, 0) / 100.0 * hclk_period_ns);
+      core_clock_held = 0;
       @(posedge core_clk);
+      repeat (offset) @(posedge core_clk);
       #(DRIVE_DELAY_NS);
-      core_rst_n = 1;
-      if (offset >= 0) begin
-        waited = 0;
-        do begin
-          @(posedge core_clk);
-          #(DRIVE_DELAY_NS);
-          waited++;
-        end while (!s_axis_tready && waited < 200);
-        repeat (offset) @(posedge core_clk);
-        #(DRIVE_DELAY_NS);
-        foreach (train[i])
-          push_beats(train[i], 0, 0);
-      end
+      foreach (train[i])
+        push_beats(train[i], 0, 0);
       waited = 0;
       while (train[3].accepted == 0 && waited < 400) begin
         @(posedge core_clk);
@@ -2600,7 +2639,7 @@
 
       // A beat is kept exactly when the enable that judged it is set. The
       // last beat of the old enable was judged at the edge where the new
-      // enable landed. The clear was written after CTRL, so it cannot act
+      // enable landed. The clear rides on the same transfer, so it cannot act
       // earlier, and a set bit on the next beat shows that it did not act
       // later, so that beat tells whether a mismatch wins over the clear.
       for (int i = 0; i < 4; i++) begin
@@ -2738,6 +2777,806 @@
     check_counters("tlast, last stripes");
   endtask
 
+  // s_axis_tready after a core reset, against its limits
+  always @(posedge core_rst_n) begin
+    core_release_time = $realtime;
+    tready_awaited = 1;
+    tready_after_fabric = !hresetn;
+  end
+
+  always @(posedge hresetn)
+    fabric_release_time = $realtime;
+
+  always @(posedge s_axis_tready) begin
+    longint delay_ps;
+    if (tready_awaited && core_rst_n && tready_watch) begin
+      if (tready_after_fabric && !hresetn) begin
+        fail("s_axis_tready rose with hresetn still asserted after both resets");
+      end else if (tready_after_fabric) begin
+        delay_ps = longint'(($realtime - fabric_release_time) * 1000.0);
+        tready_fabric_count++;
+        if (delay_ps > tready_fabric_worst_ps)
+          tready_fabric_worst_ps = delay_ps;
+        if ($realtime - fabric_release_time > TREADY_AFTER_FABRIC_NS)
+          fail($sformatf("s_axis_tready rose %0d ps after hresetn, later than %0.1f ns", delay_ps,
+                         TREADY_AFTER_FABRIC_NS));
+      end else begin
+        delay_ps = longint'(($realtime - core_release_time) * 1000.0);
+        tready_core_count++;
+        if (delay_ps > tready_core_worst_ps)
+          tready_core_worst_ps = delay_ps;
+        if ($realtime - core_release_time > TREADY_AFTER_CORE_NS)
+          fail($sformatf("s_axis_tready rose %0d ps after core_rst_n, later than %0.1f ns", delay_ps,
+                         TREADY_AFTER_CORE_NS));
+      end
+    end
+    tready_awaited = 0;
+  end
+
+  task automatic assert_core_reset();
+    core_rst_n = 0;
+    core_reset_event = 1;
+    flush_traffic();
+    for (int p = 0; p < 4; p++)
+      counter_epoch[p]++;
+    length_expected = 4'h0;
+  endtask
+
+  // Transfers on the first three hclk edges after hresetn
+  localparam int RELEASE_CTRL = 0;
+  localparam int RELEASE_CLEAR = 1;
+  localparam int RELEASE_ID = 10;
+  localparam int RELEASE_IDLE = 11;
+  localparam int RELEASE_KINDS = 12;
+
+  // kind 2 to 5 writes WIDTH_p, 6 to 9 HEIGHT_p
+  task automatic release_transfer(int edge_index, int kind, real fraction, int cycles);
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] read_data;
+    bit write;
+    bit checked;
+    bit first_ready;
+    bit first_response;
+    int cycles_taken;
+    string what;
+
+    write = 1;
+    checked = 0;
+    address = ADDR_CTRL;
+    data = 32'h0;
+    case (kind)
+      RELEASE_CTRL: data = 32'($urandom_range(15, 1));
+      RELEASE_CLEAR: begin
+        address = ADDR_CLEAR;
+        data = 32'h1;
+      end
+      RELEASE_ID: begin
+        address = ADDR_ID;
+        write = 0;
+      end
+      RELEASE_IDLE: write = 0;
+      default: begin
+        checked = 1;
+        if (kind < 6) begin
+          address = addr_width(kind - 2);
+          data = 128 * $urandom_range(64, 1);
+          if (data == WIDTH_RESET)
+            data = 256;
+        end else begin
+          address = addr_height(kind - 6);
+          data = $urandom_range(8191, 16);
+          if (data == HEIGHT_RESET)
+            data = 20;
+        end
+      end
+    endcase
+    if (kind == RELEASE_IDLE)
+      what = $sformatf("IDLE on edge %0d after hresetn", edge_index);
+    else
+      what = $sformatf("%s %s on edge %0d after hresetn", write ? "write" : "read", register_name(address),
+                       edge_index);
+
+    // the other slave owns the last address phase in reset
+    @(posedge hclk);
+    #(DRIVE_DELAY_NS);
+    hsel = 0;
+    other_select = 1;
+    htrans = HTRANS_IDLE;
+    hwrite = 0;
+    hsize = HSIZE_WORD;
+    hresetn = 0;
+    repeat (cycles) @(posedge hclk);
+    #(fraction * hclk_period_ns);
+    hresetn = 1;
+    shadow_reset();
+    other_select = 0;
+    hsel = 1;
+
+    // IDLE to this slave up to the transfer's edge
+    for (int e = 1; e <= edge_index; e++) begin
+      haddr = 12'($urandom);
+      htrans = HTRANS_IDLE;
+      if (e == edge_index && kind != RELEASE_IDLE) begin
+        haddr = address;
+        htrans = HTRANS_NONSEQ;
+        hwrite = write;
+      end
+      @(posedge hclk);
+      if (e > 1 && (!hreadyout || hresp))
+        fail($sformatf("%s: IDLE on edge %0d got a wait state or an ERROR", what, e - 1));
+      #(DRIVE_DELAY_NS);
+    end
+
+    // data phase
+    htrans = HTRANS_IDLE;
+    haddr = 12'($urandom);
+    hwrite = 0;
+    hwdata = data;
+    cycles_taken = 0;
+    do begin
+      @(posedge hclk);
+      cycles_taken++;
+      if (cycles_taken == 1) begin
+        first_ready = hreadyout;
+        first_response = hresp;
+      end
+    end while (!hreadyout && cycles_taken < 4);
+    read_data = hrdata;
+    if (hresp || !hreadyout || cycles_taken != 1 + checked || (checked && first_response))
+      fail($sformatf("%s: expected OKAY after %0d wait states, got %0d cycles ending with hreadyout %0d hresp %0d",
+                     what, checked, cycles_taken, hreadyout, hresp));
+    #(DRIVE_DELAY_NS);
+    hwdata = $urandom;
+
+    // the transfer's effect
+    case (kind)
+      RELEASE_CTRL: begin
+        shadow_enable = data[3:0];
+        ahb_expect(ADDR_CTRL, data, what);
+      end
+      RELEASE_CLEAR: begin
+        ahb_expect(ADDR_CLEAR, 0, what);
+        settle();
+        ahb_expect(addr_in_pixels(0), 0, $sformatf("%s, counter cleared", what));
+      end
+      RELEASE_ID: begin
+        if (read_data !== ID_VALUE)
+          fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, read_data, ID_VALUE));
+      end
+      RELEASE_IDLE: ahb_expect(ADDR_CTRL, 0, what);
+      default: begin
+        if (kind < 6)
+          shadow_width[kind - 2] = data;
+        else
+          shadow_height[kind - 6] = data;
+        ahb_expect(address, data, what);
+      end
+    endcase
+  endtask
+
+  task automatic test_ahb_release();
+    stripe_record partial;
+    logic [31:0] value;
+    int rows;
+    int tries;
+    real fraction;
+
+    // a stripe under way on partition 0, a row for each clear
+    program_partition(0, 256, 16);
+    program_enables(4'h1);
+    settle();
+    partial = new_record(make_stripe(0, 0, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
+    register_stripe(partial);
+    push_beats(partial, 0, BEATS_IN - 1);
+    wait_accepted(partial, BEATS_IN);
+    rows = 1;
+    tries = 0;
+    for (int edge_index = 1; edge_index <= 3; edge_index++)
+      for (int kind = 0; kind < RELEASE_KINDS; kind++) begin
+        if (kind == RELEASE_CLEAR) begin
+          push_beats(partial, rows * BEATS_IN, rows * BEATS_IN + BEATS_IN - 1);
+          rows++;
+          wait_accepted(partial, rows * BEATS_IN);
+          repeat (200) @(posedge core_clk);
+          settle();
+          ahb_read(addr_in_pixels(0), value);
+          if (value == 0)
+            fail("IN_PIXELS_0 reads 0 with a stripe under way, so a clear cannot be seen");
+        end
+        fraction = ((tries * 37) % 90 + 5) / 100.0;
+        release_transfer(edge_index, kind, fraction, FABRIC_RESET_CYCLES + tries % 3);
+        tries++;
+      end
+    check_shadow("after transfers right after hresetn");
+    apply_core_reset();
+  endtask
+
+  // First stripe after a core reset
+  task automatic wait_tready_after_release(string what);
+    realtime start;
+    start = $realtime;
+    while (!s_axis_tready && $realtime - start < 1000.0)
+      @(posedge core_clk);
+    if (!s_axis_tready)
+      fail($sformatf("%s: s_axis_tready low 1 us after the release", what));
+  endtask
+
+  task automatic check_first_stripes(string what, stripe_record list[$]);
+    logic [31:0] status;
+    wait_accepted(list[0], BEATS_IN);
+    settle();
+    read_status(status);
+    if (status[11:8] != 4'h0)
+      fail($sformatf("%s: STATUS 0x%08h shows discarding 0x%h with every partition enabled", what, status,
+                     status[11:8]));
+    wait_done(what);
+    wait_status_idle(what);
+    read_status(status);
+    if (status != 0)
+      fail($sformatf("%s: STATUS 0x%08h at rest, expected 0", what, status));
+    check_counters(what);
+  endtask
+
+  // Power-up order, writes while the core is still in reset
+  task automatic first_stripe_power_up(real gap_ns);
+    int height[4];
+    stripe_record list[$];
+    string what;
+    what = $sformatf("first stripes after power-up, last write %0.0f ns before core_rst_n rises", gap_ns);
+    for (int p = 0; p < 4; p++)
+      height[p] = $urandom_range(23, 16);
+    @(posedge core_clk);
+    #(DRIVE_DELAY_NS);
+    assert_core_reset();
+    hresetn = 0;
+    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
+    #(DRIVE_DELAY_NS);
+    hresetn = 1;
+    shadow_reset();
+    repeat (4) @(posedge hclk);
+    for (int p = 0; p < 4; p++) begin
+      program_partition(p, 256, height[p]);
+      traffic_width[p] = 256;
+      traffic_height[p] = height[p];
+    end
+    program_enables(4'hF);
+    #(gap_ns);
+    @(posedge core_clk);
+    #(DRIVE_DELAY_NS);
+    core_rst_n = 1;
+    for (int p = 0; p < 4; p++)
+      list.push_back(new_record(make_stripe(p, next_k(p), 256, height[p], PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
+    send_stripes(list, 1);
+    wait_tready_after_release(what);
+    check_first_stripes(what, list);
+  endtask
+
+  // Core reset alone, HEIGHT written while it is asserted
+  task automatic first_stripe_core_reset();
+    int width[4] = '{256, 256, 256, 256};
+    int height[4] = '{16, 16, 16, 16};
+    int write_delay;
+    int release_delay;
+    stripe_record list[$];
+    string what;
+    configure_all(width, height, 4'hF);
+    write_delay = $urandom_range(31, 2);
+    release_delay = $urandom_range(80, 40);
+    what = $sformatf("first stripes after a core reset, HEIGHT written %0d core cycles into it, released %0d cycles later",
+                     write_delay, release_delay);
+    @(posedge core_clk);
+    #(DRIVE_DELAY_NS);
+    assert_core_reset();
+    repeat (write_delay) @(posedge core_clk);
+    for (int p = 0; p < 4; p++) begin
+      ahb_write(addr_height(p), 20);
+      shadow_height[p] = 20;
+      traffic_height[p] = 20;
+    end
+    repeat (release_delay) @(posedge core_clk);
+    #(DRIVE_DELAY_NS);
+    core_rst_n = 1;
+    for (int p = 0; p < 4; p++)
+      list.push_back(new_record(make_stripe(p, next_k(p), 256, 20, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
+    send_stripes(list, 1);
+    wait_tready_after_release(what);
+    check_first_stripes(what, list);
+  endtask
+
+  task automatic test_first_stripe();
+    tready_watch = 1;
+    first_stripe_power_up($urandom_range(2000, 0) * 1.0);
+    first_stripe_core_reset();
+    tready_watch = 0;
+  endtask
+
+  // Status snapshot and handshake across resets
+  // The sweeps place a reset edge at a swept delay after an hclk edge on
+  // which a changed snapshot was read. That read shows the launch two hclk
+  // edges earlier, so the delay sets the phase of the handshake.
+  localparam real SWEEP_STEP_NS = 1.0;
+  localparam int SWEEP_TRIES = 14;
+
+  realtime snapshot_edge_time;
+  longint snapshot_edge_cycle;
+  bit phases_hit[string];
+
+  // Back-to-back reads of one register until its value changes
+  task automatic wait_snapshot_change(logic [11:0] address, output logic [31:0] value);
+    logic [31:0] first;
+    int reads;
+    @(posedge hclk);
+    #(DRIVE_DELAY_NS);
+    hsel = 1;
+    haddr = address;
+    htrans = HTRANS_NONSEQ;
+    hwrite = 0;
+    hsize = HSIZE_WORD;
+    @(posedge hclk);
+    reads = 0;
+    forever begin
+      @(posedge hclk);
+      reads++;
+      if (!hreadyout || hresp)
+        fail($sformatf("pipelined read of %s: wait state or ERROR", register_name(address)));
+      value = hrdata;
+      if (reads == 1)
+        first = value;
+      else if (value != first || reads > 400)
+        break;
+    end
+    snapshot_edge_time = $realtime;
+    snapshot_edge_cycle = core_cycle;
+    #(DRIVE_DELAY_NS);
+    htrans = HTRANS_IDLE;
+    if (value == first)
+      fail($sformatf("%s never changed from 0x%08h", register_name(address), first));
+  endtask
+
+  task automatic wait_sweep_delay(string kind, int try_index);
+    realtime delay;
+    delay = try_index * SWEEP_STEP_NS - ($realtime - snapshot_edge_time);
+    if (delay > 0)
+      #(delay);
+    phases_hit[$sformatf("%s %0d %0d", kind, int'(($realtime - snapshot_edge_time) / hclk_period_ns),
+                         core_cycle - snapshot_edge_cycle)] = 1;
+  endtask
+
+  function automatic int phases_of(string kind);
+    int count;
+    count = 0;
+    foreach (phases_hit[label])
+      if (label.substr(0, kind.len() - 1) == kind)
+        count++;
+    return count;
+  endfunction
+
+  // STATUS and the eight pixel counters against one snapshot
+  task automatic check_snapshot(string what, logic [31:0] status_want, logic [31:0] counts_want[8]);
+    logic [31:0] value;
+    ahb_read(ADDR_STATUS, value);
+    if (value !== status_want)
+      fail($sformatf("%s: STATUS reads 0x%08h, last snapshot 0x%08h", what, value, status_want));
+    for (int p = 0; p < 4; p++) begin
+      ahb_read(addr_in_pixels(p), value);
+      if (value !== counts_want[2 * p])
+        fail($sformatf("%s: IN_PIXELS_%0d reads %0d, last snapshot %0d", what, p, value, counts_want[2 * p]));
+      ahb_read(addr_out_pixels(p), value);
+      if (value !== counts_want[2 * p + 1])
+        fail($sformatf("%s: OUT_PIXELS_%0d reads %0d, last snapshot %0d", what, p, value, counts_want[2 * p + 1]));
+    end
+  endtask
+
+  task automatic read_counts(output logic [31:0] counts[8]);
+    for (int p = 0; p < 4; p++) begin
+      ahb_read(addr_in_pixels(p), counts[2 * p]);
+      ahb_read(addr_out_pixels(p), counts[2 * p + 1]);
+    end
+  endtask
+
+  task automatic program_three(int height);
+    for (int p = 0; p < 3; p++) begin
+      program_partition(p, 256, height);
+      traffic_width[p] = 256;
+      traffic_height[p] = height;
+    end
+    program_enables(4'b0111);
+  endtask
+
+  // a stripe for tdest 3, disabled, whose first row is cut short by tlast
+  function automatic stripe_record bad_dropped_stripe(int rows);
+    stripe_record record;
+    record = new_record(make_stripe(3, 0, 256, rows, PIXELS_RANDOM, RADIUS_SMOOTH, 9), 0);
+    record.model.input_beats(record.beats);
+    record.beats[0].last = 1;
+    return record;
+  endfunction
+
+  task automatic test_snapshot_resets();
+    vbe_ref::stripe models[3];
+    stripe_record list[$];
+    stripe_record lead;
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] counts[8];
+    logic [31:0] rest_counts[8];
+    realtime fall;
+    int core_cycles;
+    int fabric_cycles;
+    bit core_first;
+
+    tready_watch = 1;
+    for (int p = 0; p < 3; p++)
+      models[p] = make_stripe(p, p % 2, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9);
+    for (int p = 0; p < 4; p++)
+      traffic_enable[p] = p < 3;
+    program_partition(3, 256, 16);
+    program_three(16);
+    clear_counters(4'hF);
+    settle();
+
+    // core reset swept over the handshake, snapshot at rest
+    // Partition 0 holds one beat and tdest 3 has dropped a bad row; that
+    // drop is the change the sweep starts from.
+    for (int i = 0; i < SWEEP_TRIES; i++) begin
+      lead = new_record(models[0]);
+      register_stripe(lead);
+      push_beats(lead, 0, 0);
+      wait_accepted(lead, 1);
+      repeat (40) @(posedge core_clk);
+      send_stripes('{bad_dropped_stripe(1)}, 0);
+      wait_snapshot_change(ADDR_STATUS, status);
+      if (status[15:8] != 8'h88 || status[0] != 1'b1)
+        fail($sformatf("STATUS 0x%08h after a dropped bad row, expected length error and discarding on tdest 3, busy 0",
+                       status));
+      counts = '{8, 0, 0, 0, 0, 0, 0, 0};
+      wait_sweep_delay("core at rest", i);
+      fall = $realtime;
+      assert_core_reset();
+      #(fall + 47.0 - $realtime);
+      check_snapshot($sformatf("47 ns into a core reset %0.1f ns after a snapshot", fall - snapshot_edge_time),
+                     status, counts);
+      @(posedge core_clk);
+      #(DRIVE_DELAY_NS);
+      core_rst_n = 1;
+      wait_tready_after_release("core reset sweep at rest");
+    end
+    note($sformatf("core reset at rest swept at %0d phases of the handshake", phases_of("core at rest")));
+
+    // core reset swept in traffic, shortest length and longer
+    for (int i = 0; i < SWEEP_TRIES; i++) begin
+      list.delete();
+      for (int p = 0; p < 3; p++)
+        list.push_back(new_record(models[p]));
+      send_stripes(list, 1);
+      wait_accepted(list[0], BEATS_IN);
+      wait_snapshot_change(addr_in_pixels(0), value);
+      wait_sweep_delay("core in traffic", i);
+      core_cycles = CORE_RESET_CYCLES + 6 * (i % 4);
+      assert_core_reset();
+      repeat (core_cycles) @(posedge core_clk);
+      #(DRIVE_DELAY_NS);
+      core_rst_n = 1;
+      ahb_expect(ADDR_CTRL, 32'h7, "CTRL after a core reset in traffic");
+      wait_tready_after_release("core reset sweep in traffic");
+    end
+    note($sformatf("core reset in traffic swept at %0d phases of the handshake", phases_of("core in traffic")));
+
+    // both resets swept in traffic; after them no read may show a count
+    // or busy bit from before
+    for (int i = 0; i < SWEEP_TRIES; i++) begin
+      lead = new_record(models[0]);
+      send_stripes('{lead}, 1);
+      wait_accepted(lead, BEATS_IN);
+      wait_snapshot_change(addr_in_pixels(0), value);
+      wait_sweep_delay("both", i);
+      core_cycles = CORE_RESET_CYCLES + 6 * (i % 4);
+      fabric_cycles = FABRIC_RESET_CYCLES + i % 5;
+      core_first = i % 2 == 0;
+      assert_core_reset();
+      hresetn = 0;
+      fork
+        begin
+          repeat (core_cycles) @(posedge core_clk);
+          #(DRIVE_DELAY_NS);
+          core_rst_n = 1;
+        end
+        begin
+          repeat (fabric_cycles) @(posedge hclk);
+          if (core_first) begin
+            wait (core_rst_n);
+            repeat (1 + i % 3) @(posedge hclk);
+          end
+          #(DRIVE_DELAY_NS);
+          hresetn = 1;
+          shadow_reset();
+        end
+      join
+      repeat (3) @(posedge hclk);
+      for (int n = 0; n < 2; n++) begin
+        read_status(status);
+        if (status != 0)
+          fail($sformatf("both resets, %s released first: STATUS reads 0x%08h after hresetn, expected 0",
+                         core_first ? "core_rst_n" : "hresetn", status));
+        ahb_read(addr_in_pixels(0), value);
+        if (value != 0)
+          fail($sformatf("both resets, %s released first: IN_PIXELS_0 reads %0d after hresetn, expected 0",
+                         core_first ? "core_rst_n" : "hresetn", value));
+      end
+      program_partition(0, 256, 16);
+      program_enables(4'b0111);
+      wait_tready_after_release("both resets swept in traffic");
+      #(30.0);
+    end
+    note($sformatf("both resets swept at %0d phases of the handshake", phases_of("both")));
+
+    // the next stripes, with hresetn alone swept while they run
+    program_three(16);
+    settle();
+    list.delete();
+    for (int p = 0; p < 3; p++)
+      list.push_back(new_record(make_stripe(p, next_k(p), 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
+    send_stripes(list, 1);
+    wait_accepted(list[2], BEATS_IN);
+    for (int i = 0; i < SWEEP_TRIES; i++) begin
+      wait_snapshot_change(addr_in_pixels(0), value);
+      wait_sweep_delay("fabric", i);
+      fabric_cycles = FABRIC_RESET_CYCLES + i % 5;
+      hresetn = 0;
+      repeat (fabric_cycles) @(posedge hclk);
+      #(DRIVE_DELAY_NS);
+      hresetn = 1;
+      shadow_reset();
+      repeat (3) @(posedge hclk);
+      ahb_expect(ADDR_CTRL, 0, "CTRL after hresetn in traffic");
+      ahb_expect(addr_height(2), HEIGHT_RESET, "HEIGHT_2 after hresetn in traffic");
+      program_three(16);
+    end
+    note($sformatf("fabric reset swept at %0d phases of the handshake", phases_of("fabric")));
+    settle();
+
+    // at rest: three stripes done and a bad row dropped on tdest 3
+    send_stripes('{bad_dropped_stripe(1)}, 0);
+    length_expected = 4'b1000;
+    wait_done("stripes after the reset sweeps");
+    settle();
+    read_status(status);
+    if (status !== 32'h0000_8800)
+      fail($sformatf("STATUS at rest reads 0x%08h, expected 0x00008800", status));
+    ahb_expect(addr_in_pixels(0), STRIPE_IN * 16, "IN_PIXELS_0 at rest");
+    read_counts(rest_counts);
+    check_counters("stripes after the reset sweeps", 4'b0111);
+
+    // long core reset, read three times
+    @(posedge core_clk);
+    #($urandom_range(90, 10) / 100.0 * core_period_ns);
+    fall = $realtime;
+    assert_core_reset();
+    #(47.0);
+    check_snapshot("47 ns into a core reset", status, rest_counts);
+    #(fall + 1000.0 - $realtime);
+    check_snapshot("1 us into a core reset", status, rest_counts);
+    #(fall + 2000.0 - $realtime);
+    check_snapshot("2 us into a core reset", status, rest_counts);
+    @(posedge core_clk);
+    #(DRIVE_DELAY_NS);
+    core_rst_n = 1;
+    wait_tready_after_release("long core reset");
+    settle();
+    counts = '{0, 0, 0, 0, 0, 0, 0, 0};
+    check_snapshot("after a long core reset", 0, counts);
+    tready_watch = 0;
+  endtask
+
+  // Round robin on m_axis after a stall
+  // Beats of other partitions that leave while a partition with a backlog
+  // waits, counted from the cycle m_axis_tready rises. Between two of its
+  // beats the rotation lets three others go. Before its first beat read
+  // after the stall, the beats that the sender had read before may leave as
+  // well.
+  localparam int ROUND_ROBIN_GAP = 3;
+  localparam int ROUND_ROBIN_FIRST = 7;
+
+  // Beats in the sender when the stall ends (three in its FIFO and one in
+  // the port register). They were read while the queues were still filling,
+  // so they end no wait and start none.
+  localparam int READ_AHEAD_BEATS = 4;
+
+  // Beats of each partition counted after the stall. Every output queue
+  // holds 128 beats when the stall ends, so all of these are backlog.
+  localparam int BACKLOG_BEATS = 64;
+
+  // stall in the middle of a run
+  localparam real ROUND_ROBIN_STALL_NS = 20000.0;
+
+  bit round_robin_watch = 0;
+  logic [3:0] round_robin_mask = 4'h0;
+  int round_robin_others[4];
+  int round_robin_sent[4];
+  int round_robin_total;
+  int round_robin_gap[4];
+  int round_robin_gap_beat[4];
+  int round_robin_first[4];
+  string round_robin_order;
+  int round_robin_logged;
+
+  always @(posedge core_clk) begin
+    int dest;
+    if (round_robin_watch && m_axis_tvalid && m_axis_tready) begin
+      dest = int'(m_axis_tdest);
+      if (round_robin_logged < 40) begin
+        round_robin_order = $sformatf("%s %0d", round_robin_order, dest);
+        round_robin_logged++;
+      end
+      for (int p = 0; p < 4; p++)
+        if (p != dest && round_robin_mask[p] && round_robin_sent[p] < BACKLOG_BEATS)
+          round_robin_others[p]++;
+
+      if (round_robin_total >= READ_AHEAD_BEATS && round_robin_sent[dest] < BACKLOG_BEATS) begin
+        if (round_robin_sent[dest] == 0) begin
+          round_robin_first[dest] = round_robin_others[dest];
+        end else if (round_robin_others[dest] > round_robin_gap[dest]) begin
+          round_robin_gap[dest] = round_robin_others[dest];
+          round_robin_gap_beat[dest] = round_robin_sent[dest];
+        end
+        round_robin_sent[dest]++;
+      end
+      round_robin_others[dest] = 0;
+      round_robin_total++;
+    end
+  end
+
+  // A partition whose output queue is full stops taking pixels, so its
+  // distributor stalls in every cycle.
+  task automatic check_queues_full(logic [3:0] mask, output bit full);
+    logic [31:0] stalls_before[4];
+    logic [31:0] stalls_after[4];
+    longint cycle_before;
+    longint cycle_after;
+    for (int p = 0; p < 4; p++)
+      ahb_read(addr_stall(p), stalls_before[p]);
+    cycle_before = core_cycle;
+    repeat (200) @(posedge core_clk);
+    for (int p = 0; p < 4; p++)
+      ahb_read(addr_stall(p), stalls_after[p]);
+    cycle_after = core_cycle;
+    full = 1;
+    for (int p = 0; p < 4; p++)
+      if (mask[p] && (stalls_after[p] - stalls_before[p]) * 4 < (cycle_after - cycle_before) * 3)
+        full = 0;
+  endtask
+
+  // Output beats that the partitions still owe
+  function automatic string beats_left(logic [3:0] mask);
+    int left;
+    string text;
+    text = "";
+    for (int p = 0; p < 4; p++)
+      if (mask[p]) begin
+        left = 0;
+        foreach (expected_queue[p][i])
+          left += records[expected_queue[p][i]].expected.size() - records[expected_queue[p][i]].received;
+        text = $sformatf("%s %0d", text, left);
+      end
+    return text;
+  endfunction
+
+  // With lead 0, m_axis_tready is low from the start until every output
+  // queue is full. Otherwise it is high for lead cycles after the first beat
+  // is offered, so that every stripe is producing output, and then low for
+  // ROUND_ROBIN_STALL_NS.
+  task automatic round_robin_case(logic [3:0] mask, int lead);
+    stripe_record list[$];
+    longint stall_start;
+    longint drain_start;
+    realtime stall_time;
+    bit full;
+    bit draining;
+    string gap;
+    string first;
+    string kind;
+
+    for (int p = 0; p < 4; p++)
+      if (mask[p])
+        list.push_back(new_record(make_stripe(p, p, 512, 64, PIXELS_RANDOM, RADIUS_TRIANGLE, 7)));
+    sink_force_low = (lead == 0);
+    sink_force_high = (lead != 0);
+    send_stripes(list, 1);
+
+    if (lead == 0) begin
+      kind = "stall from the start";
+      stall_start = core_cycle;
+      do
+        check_queues_full(mask, full);
+      while (!full && core_cycle - stall_start < 20000);
+    end else begin
+      kind = $sformatf("stall after %0d cycles", lead);
+      do
+        @(posedge core_clk);
+      while (!m_axis_tvalid);
+      repeat (lead) @(posedge core_clk);
+      sink_force_high = 0;
+      sink_force_low = 1;
+      stall_start = core_cycle;
+      stall_time = $realtime;
+
+      // queues measured in the stall's last cycles
+      #(ROUND_ROBIN_STALL_NS - 500 * core_period_ns);
+      check_queues_full(mask, full);
+      if ($realtime < stall_time + ROUND_ROBIN_STALL_NS)
+        #(stall_time + ROUND_ROBIN_STALL_NS - $realtime);
+      @(posedge core_clk);
+    end
+    if (!full)
+      fail($sformatf("partitions 0x%h, %s: output queues not all full after %0d cycles of m_axis_tready low",
+                     mask, kind, core_cycle - stall_start));
+    note($sformatf("partitions 0x%h, %s: m_axis_tready low for %0d cycles, output beats left:%s", mask, kind,
+                   core_cycle - stall_start, beats_left(mask)));
+
+    @(posedge core_clk);
+    round_robin_mask = mask;
+    round_robin_order = "";
+    round_robin_logged = 0;
+    round_robin_total = 0;
+    for (int p = 0; p < 4; p++) begin
+      round_robin_others[p] = 0;
+      round_robin_sent[p] = 0;
+      round_robin_gap[p] = 0;
+      round_robin_gap_beat[p] = 0;
+      round_robin_first[p] = 0;
+    end
+    round_robin_watch = 1;
+    sink_force_low = 0;
+    sink_force_high = 1;
+    drain_start = core_cycle;
+    do begin
+      @(posedge core_clk);
+      draining = 0;
+      for (int p = 0; p < 4; p++)
+        if (mask[p] && round_robin_sent[p] < BACKLOG_BEATS)
+          draining = 1;
+    end while (draining && core_cycle - drain_start < 5000);
+    round_robin_watch = 0;
+    gap = "";
+    first = "";
+    for (int p = 0; p < 4; p++)
+      if (mask[p]) begin
+        gap = $sformatf("%s %0d", gap, round_robin_gap[p]);
+        first = $sformatf("%s %0d", first, round_robin_first[p]);
+      end
+    note($sformatf("partitions 0x%h, %s: tdest order after the stall:%s", mask, kind, round_robin_order));
+    note($sformatf("partitions 0x%h, %s: beats of others before each partition's first beat read after the stall:%s",
+                   mask, kind, first));
+    note($sformatf("partitions 0x%h, %s: most beats of others between two beats of each partition:%s", mask, kind, gap));
+    for (int p = 0; p < 4; p++) begin
+      if (!mask[p])
+        continue;
+      if (round_robin_first[p] > ROUND_ROBIN_FIRST)
+        fail($sformatf("partitions 0x%h, %s: tdest %0d waits with a backlog while %0d beats of other partitions leave before its first beat read after the stall, limit %0d",
+                       mask, kind, p, round_robin_first[p], ROUND_ROBIN_FIRST));
+      if (round_robin_gap[p] > ROUND_ROBIN_GAP)
+        fail($sformatf("partitions 0x%h, %s: tdest %0d waits with a backlog while %0d beats of other partitions leave between its beats %0d and %0d after the stall, limit %0d",
+                       mask, kind, p, round_robin_gap[p], round_robin_gap_beat[p], round_robin_gap_beat[p] + 1, ROUND_ROBIN_GAP));
+    end
+    if (draining)
+      fail($sformatf("partitions 0x%h, %s: backlog not drained", mask, kind));
+
+    // the rest of the stripes is not needed
+    sink_force_high = 0;
+    apply_core_reset();
+  endtask
+
+  task automatic test_round_robin();
+    int width[4] = '{512, 512, 512, 512};
+    int height[4] = '{64, 64, 64, 64};
+    configure_all(width, height, 4'hF);
+    round_robin_case(4'hF, 0);
+    round_robin_case(4'b1101, 0);
+    round_robin_case(4'hF, $urandom_range(5500, 5000));
+    round_robin_case(4'b1101, $urandom_range(5500, 5000));
+  endtask
+
   // A run may name several tests, separated by commas, which then follow
   // each other in one simulation.
   task automatic run_test();
@@ -2768,6 +3607,10 @@
         "model": test_model();
         "workload": test_workload();
         "tlast": test_tlast();
+        "ahb_release": test_ahb_release();
+        "first_stripe": test_first_stripe();
+        "snapshot_resets": test_snapshot_resets();
+        "round_robin": test_round_robin();
         default: fail($sformatf("unknown test %s", names[i]));
       endcase
       expect_length_bits($sformatf("end of %s", names[i]));
