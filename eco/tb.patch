--- a/tb/vbe_tb.sv
+++ b/tb/vbe_tb.sv
@@ -345,7 +345,7 @@
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_CLEAR = 12'h00C;
-  localparam logic [31:0] ID_VALUE = 32'h5642_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5642_0002;
   localparam int WIDTH_RESET = 3840;
   localparam int HEIGHT_RESET = 2160;
 
@@ -559,6 +559,10 @@
   longint output_pixels[4] = '{0, 0, 0, 0};
   longint disabled_wait_cycles = 0;
   int disabled_dest = -1;
+  longint accept_cycle[4] = '{0, 0, 0, 0};
+
+  // STATUS length error bits that the stream sent so far must have set
+  logic [3:0] length_expected = 4'h0;
 
   int sink_ready_percent = 100;
   bit sink_force_low = 0;
@@ -609,6 +613,7 @@
     stripe_record record;
     record = records[item.record];
     record.accepted++;
+    accept_cycle[record.dest] = core_cycle;
     accepted_pixels[record.dest] += item.beat.last ? 2 : 8;
     if (item.beat.user[0] && config_uncertain() && record.expect_output)
       record.optional = 1;
@@ -1130,6 +1135,20 @@
     ahb_read(ADDR_STATUS, status);
   endtask
 
+  function automatic void check_length_bits(string what, logic [31:0] status);
+    if (status[31:16] != 0)
+      fail($sformatf("%s: STATUS 0x%08h has bits above 15 set", what, status));
+    if (status[15:12] != length_expected)
+      fail($sformatf("%s: STATUS length error is 0x%h, expected 0x%h", what, status[15:12], length_expected));
+  endfunction
+
+  task automatic expect_length_bits(string what);
+    logic [31:0] status;
+    settle();
+    read_status(status);
+    check_length_bits(what, status);
+  endtask
+
   task automatic wait_status_idle_now(string phase);
     logic [31:0] status;
     int polls;
@@ -1140,7 +1159,8 @@
       polls++;
     end while (status[7:0] != 0 && polls < 400);
     if (status[7:0] != 0)
-      fail($sformatf("%s: STATUS stays 0x%03h with no traffic", phase, status[11:0]));
+      fail($sformatf("%s: STATUS stays 0x%04h with no traffic", phase, status[15:0]));
+    check_length_bits(phase, status);
   endtask
 
   // Counters against the stripes sent since the last clear
@@ -1442,15 +1462,17 @@
     int height[4] = '{16, 16, 16, 16};
     stripe_record list[$];
     longint waited;
+    longint waited_before;
     logic [31:0] value;
     configure_all(width, height, 4'hF);
     for (int n = 0; n < 2; n++)
       for (int p = 0; p < 4; p++)
         list.push_back(new_record(make_stripe(p, (n + p) % 2, 256, 16, PIXELS_RANDOM, RADIUS_SMOOTH, 10)));
     sink_force_low = 1;
+    waited_before = source_wait_cycles;
     send_stripes(list, 1);
     repeat (7000) @(posedge core_clk);
-    waited = source_wait_cycles;
+    waited = source_wait_cycles - waited_before;
     if (waited < 1000)
       fail($sformatf("input never backed up while m_axis_tready was low (%0d wait cycles)", waited));
     if (!m_axis_tvalid)
@@ -1758,6 +1780,7 @@
       fail($sformatf("STATUS discarding is 0x%h while partition 2 discards a stripe, expected 0x4", status[11:8]));
     if (status[3:0] != 4'b1011)
       fail($sformatf("STATUS busy is 0x%h while partitions 0, 1 and 3 stream, expected 0xb", status[3:0]));
+    check_length_bits("disabled partition", status);
     wait_done("disabled partition");
     wait_status_idle("disabled partition");
     check_counters("disabled partition");
@@ -1918,6 +1941,7 @@
     read_status(status);
     if (status[11:8] != 4'hF)
       fail($sformatf("STATUS discarding is 0x%h after hresetn disabled every partition", status[11:8]));
+    check_length_bits("discarding after hresetn", status);
     wait_done("hresetn in traffic");
     for (int p = 0; p < 4; p++)
       wait_accepted(dropped[p], BEATS_IN * 24);
@@ -2015,8 +2039,9 @@
         settle();
         read_status(status);
         if (status[11] != !shadow_enable[3])
-          fail($sformatf("%s reset at offset %0d: partition 3 %s its stripe (STATUS 0x%03h), CTRL enable is %0d",
-                         kinds[kind], offset, status[11] ? "discards" : "keeps", status[11:0], shadow_enable[3]));
+          fail($sformatf("%s reset at offset %0d: partition 3 %s its stripe (STATUS 0x%04h), CTRL enable is %0d",
+                         kinds[kind], offset, status[11] ? "discards" : "keeps", status[15:0], shadow_enable[3]));
+        check_length_bits($sformatf("%s reset at offset %0d", kinds[kind], offset), status);
         repeat ($urandom_range(150, 0)) @(posedge core_clk);
       end
     end
@@ -2048,8 +2073,8 @@
     apply_fabric_reset();
     settle();
     read_status(status);
-    if (status[11:0] != 0)
-      fail($sformatf("STATUS is 0x%03h after hresetn with the core still in reset", status[11:0]));
+    if (status != 0)
+      fail($sformatf("STATUS is 0x%08h after hresetn with the core still in reset", status));
     for (int p = 0; p < 4; p++) begin
       ahb_expect(addr_in_pixels(p), 0, "IN_PIXELS after hresetn with the core still in reset");
       ahb_expect(addr_out_pixels(p), 0, "OUT_PIXELS after hresetn with the core still in reset");
@@ -2314,22 +2339,439 @@
     check_counters("workload");
   endtask
 
+  // Row length check against s_axis_tlast
+  // A script sends a stripe in steps. After each step, which ends with the
+  // beat "through", the length error bit of the stripe's TDEST must read
+  // expect_set and every other bit as length_expected says; a step with
+  // clear then writes COUNTER_CLEAR for that TDEST and reads the bit again.
+  typedef struct {
+    int through;
+    bit expect_set;
+    bit clear;
+    string label;
+  } length_step_t;
+
+  function automatic length_step_t length_step(int through, bit expect_set, bit clear, string label);
+    length_step_t step;
+    step.through = through;
+    step.expect_set = expect_set;
+    step.clear = clear;
+    step.label = label;
+    return step;
+  endfunction
+
+  function automatic void push_beats(stripe_record record, int first, int last);
+    source_item_t item;
+    for (int b = first; b <= last; b++) begin
+      item.beat = record.beats[b];
+      item.record = record.id;
+      source_queue.push_back(item);
+    end
+  endfunction
+
+  task automatic clear_length_error(int p, string what);
+    clear_counters(4'(1 << p));
+    length_expected[p] = 0;
+    expect_length_bits(what);
+  endtask
+
+  task automatic run_length_script(stripe_record record, length_step_t steps[$], string what);
+    int next;
+    next = 0;
+    foreach (steps[i]) begin
+      push_beats(record, next, steps[i].through);
+      next = steps[i].through + 1;
+      wait_accepted(record, next);
+      length_expected[record.dest] = steps[i].expect_set;
+      expect_length_bits($sformatf("%s, tdest %0d, %s (beat %0d)", what, record.dest, steps[i].label,
+                                   steps[i].through));
+      if (steps[i].clear)
+        clear_length_error(record.dest, $sformatf("%s, tdest %0d, COUNTER_CLEAR after %s", what, record.dest,
+                                                  steps[i].label));
+    end
+  endtask
+
+  // wait until every beat queued for one TDEST has been accepted
+  task automatic wait_dest_sent(int p);
+    bit pending;
+    do begin
+      @(posedge core_clk);
+      pending = feeder_pending[p].size() > 0;
+      foreach (source_queue[i])
+        if (records[source_queue[i].record].dest == p)
+          pending = 1;
+    end while (pending);
+  endtask
+
+  // The engine frames rows by counting beats and never reads tlast, so
+  // moving tlast leaves every pixel in place and the output still matches
+  // the model. Even TDESTs get a short row first, odd ones a long row, and
+  // each row boundary that moves is put back by the opposite error.
+  task automatic tlast_enabled_partition(int p);
+    stripe_record record;
+    length_step_t steps[$];
+    int moved[3];
+    longint others_before[4];
+    record = new_record(make_stripe(p, next_k(p), traffic_width[p], 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
+    record.model.input_beats(record.beats);
+    if (p % 2 == 0) begin
+      moved = '{64, 86, 108};
+      foreach (moved[i]) begin
+        record.beats[moved[i]].last = 1;
+        record.beats[moved[i] + 1].last = 0;
+      end
+      steps.push_back(length_step(43, 0, 0, "two legal rows"));
+      steps.push_back(length_step(64, 1, 0, "short row, tlast on its 21st beat"));
+      steps.push_back(length_step(108, 1, 1, "two more rows of 22 beats"));
+      steps.push_back(length_step(129, 0, 0, "21 beats of the next row"));
+      steps.push_back(length_step(130, 1, 1, "22nd beat without tlast (long row)"));
+      steps.push_back(length_step(131, 1, 1, "23rd beat with tlast"));
+    end else begin
+      moved = '{66, 88, 110};
+      foreach (moved[i]) begin
+        record.beats[moved[i]].last = 1;
+        record.beats[moved[i] - 1].last = 0;
+      end
+      steps.push_back(length_step(64, 0, 0, "two legal rows and 21 beats"));
+      steps.push_back(length_step(65, 1, 1, "22nd beat without tlast (long row)"));
+      steps.push_back(length_step(66, 1, 0, "23rd beat with tlast"));
+      steps.push_back(length_step(110, 1, 1, "two more rows of 22 beats"));
+      steps.push_back(length_step(130, 0, 0, "20 beats of the next row"));
+      steps.push_back(length_step(131, 1, 1, "short row, tlast on its 21st beat"));
+    end
+    record.beats[184].last = 1;
+    record.beats[263].last = 0;
+    record.beats[285].last = 0;
+    steps.push_back(length_step(183, 0, 0, "two rows and 8 beats"));
+    steps.push_back(length_step(184, 1, 1, "tlast on the 9th beat"));
+    steps.push_back(length_step(197, 1, 1, "tlast on the 22nd beat of that row"));
+    steps.push_back(length_step(262, 0, 0, "two rows and 21 beats"));
+    steps.push_back(length_step(263, 1, 1, "tlast missing on the 22nd beat"));
+    steps.push_back(length_step(284, 0, 0, "21 beats of the next row"));
+    steps.push_back(length_step(285, 1, 1, "its 22nd beat, also without tlast"));
+    steps.push_back(length_step(351, 0, 0, "last three rows"));
+    register_stripe(record);
+    others_before = accepted_pixels;
+    run_length_script(record, steps, "enabled partition");
+    note($sformatf("tdest %0d length script done; meanwhile the others sent %0d, %0d, %0d and %0d pixels", p,
+                   accepted_pixels[0] - others_before[0], accepted_pixels[1] - others_before[1],
+                   accepted_pixels[2] - others_before[2], accepted_pixels[3] - others_before[3]));
+    for (int q = 0; q < 4; q++)
+      if (q != p && accepted_pixels[q] == others_before[q])
+        fail($sformatf("tdest %0d sent nothing during the length script of tdest %0d", q, p));
+  endtask
+
+  // Real short and long rows in stripes that a disabled partition drops,
+  // a stripe that starts while a row is open and one without any tlast
+  task automatic tlast_disabled_partition(int p);
+    stripe_record first;
+    stripe_record second;
+    stripe_record third;
+    length_step_t steps[$];
+    in_beat_t extra;
+    logic [31:0] status;
+    first = new_record(make_stripe(p, next_k(p), traffic_width[p], 8, PIXELS_RANDOM, RADIUS_SMOOTH, 9), 0);
+    first.model.input_beats(first.beats);
+    first.beats.delete(30);
+    extra = first.beats[100];
+    extra.last = 0;
+    first.beats.insert(101, extra);
+    repeat (7)
+      void'(first.beats.pop_back());
+    register_stripe(first);
+    steps.push_back(length_step(21, 0, 0, "first row"));
+    steps.push_back(length_step(42, 1, 1, "short row of 21 beats"));
+    steps.push_back(length_step(86, 0, 0, "two rows of 22 beats"));
+    steps.push_back(length_step(108, 1, 1, "22nd beat of a row of 23"));
+    steps.push_back(length_step(109, 1, 1, "23rd beat with tlast"));
+    steps.push_back(length_step(168, 0, 0, "two rows and 15 beats without tlast"));
+    run_length_script(first, steps, "dropped stripe");
+    read_status(status);
+    if (status[11:8] != 4'(1 << p))
+      fail($sformatf("STATUS discarding is 0x%h while partition %0d drops its stripes", status[11:8], p));
+
+    second = new_record(make_stripe(p, next_k(p), traffic_width[p], 8, PIXELS_RANDOM, RADIUS_SMOOTH, 9), 0);
+    register_stripe(second);
+    steps.delete();
+    steps.push_back(length_step(0, 1, 1, "first beat of a stripe with the row open"));
+    steps.push_back(length_step(21, 0, 0, "first row of that stripe"));
+    steps.push_back(length_step(175, 0, 0, "rest of the stripe"));
+    run_length_script(second, steps, "dropped stripe after an open row");
+
+    third = new_record(make_stripe(p, next_k(p), traffic_width[p], 8, PIXELS_RANDOM, RADIUS_SMOOTH, 9), 0);
+    third.model.input_beats(third.beats);
+    foreach (third.beats[b])
+      third.beats[b].last = 0;
+    register_stripe(third);
+    steps.delete();
+    for (int row = 0; row < 3; row++) begin
+      steps.push_back(length_step(BEATS_IN * row + 20, 0, 0, $sformatf("21 beats of row %0d without tlast", row)));
+      steps.push_back(length_step(BEATS_IN * row + 21, 1, 1, $sformatf("22nd beat of row %0d without tlast", row)));
+    end
+    steps.push_back(length_step(175, 1, 1, "rest of the stripe without tlast"));
+    run_length_script(third, steps, "dropped stripe without tlast");
+  endtask
+
+  // Clear and mismatch on one core_clk edge
+  // Each try inverts every enable in CTRL and then writes COUNTER_CLEAR while
+  // the core is in reset. The capture that ends the reset brings the old
+  // enables, and both writes wait for the transfer after it. Four
+  // stripe-start beats with tlast (each a mismatch), one for each TDEST, are
+  // offered at a swept offset after s_axis_tready rises, and STATUS
+  // discarding then says which enable judged each of them.
+  task automatic tlast_clear_sweep();
+    stripe_record train[4];
+    vbe_ref::stripe model;
+    in_beat_t beat;
+    logic [31:0] status;
+    logic [3:0] new_enable;
+    bit judged_new[4];
+    bit error[4];
+    bit adjacent;
+    int order[4];
+    int before_edge;
+    int at_edge;
+    int after_edge;
+    int waited;
+    string where;
+    before_edge = 0;
+    at_edge = 0;
+    after_edge = 0;
+    sink_force_low = 1;
+    program_enables(4'b0101);
+    settle();
+    for (int offset = -1; offset <= 16; offset++) begin
+      new_enable = ~shadow_enable;
+      @(posedge core_clk);
+      #(DRIVE_DELAY_NS);
+      core_rst_n = 0;
+      core_reset_event = 1;
+      flush_traffic();
+      for (int p = 0; p < 4; p++)
+        counter_epoch[p]++;
+      length_expected = 4'h0;
+      for (int i = 0; i < 4; i++) begin
+        order[i] = (offset + 1 + i) % 4;
+        model = new(order[i], 0, 256, 1);
+        train[i] = new_record(model, 0);
+        beat = '0;
+        beat.data = {6{$urandom}};
+        beat.last = 1;
+        beat.user = 7'b1;
+        beat.dest = 2'(order[i]);
+        train[i].beats.push_back(beat);
+        register_stripe(train[i]);
+      end
+
+      // both writes land while the handshake waits for the core
+      repeat (6) @(posedge hclk);
+      program_enables(new_enable);
+      clear_counters(4'hF);
+      if (offset < 0)
+        foreach (train[i])
+          push_beats(train[i], 0, 0);
+      repeat (2) @(posedge hclk);
+      @(posedge core_clk);
+      #(DRIVE_DELAY_NS);
+      core_rst_n = 1;
+      if (offset >= 0) begin
+        waited = 0;
+        do begin
+          @(posedge core_clk);
+          #(DRIVE_DELAY_NS);
+          waited++;
+        end while (!s_axis_tready && waited < 200);
+        repeat (offset) @(posedge core_clk);
+        #(DRIVE_DELAY_NS);
+        foreach (train[i])
+          push_beats(train[i], 0, 0);
+      end
+      waited = 0;
+      while (train[3].accepted == 0 && waited < 400) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (train[3].accepted == 0) begin
+        fail($sformatf("clear sweep offset %0d: stripe-start beats never accepted", offset));
+        continue;
+      end
+      settle();
+      read_status(status);
+
+      // A beat is kept exactly when the enable that judged it is set. The
+      // last beat of the old enable was judged at the edge where the new
+      // enable landed. The clear was written after CTRL, so it cannot act
+      // earlier, and a set bit on the next beat shows that it did not act
+      // later, so that beat tells whether a mismatch wins over the clear.
+      for (int i = 0; i < 4; i++) begin
+        judged_new[i] = (!status[8 + order[i]]) == new_enable[order[i]];
+        error[i] = status[12 + order[i]];
+        if (i > 0 && judged_new[i - 1] && !judged_new[i])
+          fail($sformatf("clear sweep offset %0d: tdest %0d judged by the new enable before tdest %0d by the old one",
+                         offset, order[i - 1], order[i]));
+      end
+      for (int i = 0; i < 4; i++) begin
+        adjacent = i < 3 && accept_cycle[order[i + 1]] == accept_cycle[order[i]] + 1;
+        if (judged_new[i]) begin
+          where = "after the edge";
+          after_edge++;
+        end else if (adjacent && judged_new[i + 1]) begin
+          where = "at the edge";
+          at_edge++;
+        end else if (i < 3 && !judged_new[i + 1]) begin
+          where = "before the edge";
+          before_edge++;
+        end else begin
+          continue;
+        end
+        if (error[i] != (where != "before the edge"))
+          fail($sformatf("clear sweep offset %0d: tdest %0d judged %s (slot %0d), length error %0d, expected %0d (STATUS 0x%04h)",
+                         offset, order[i], where, i, error[i], where != "before the edge", status[15:0]));
+      end
+      note($sformatf("clear sweep offset %0d: judged by the new enable %0d%0d%0d%0d, length error %0d%0d%0d%0d",
+                     offset, judged_new[0], judged_new[1], judged_new[2], judged_new[3],
+                     error[0], error[1], error[2], error[3]));
+    end
+    note($sformatf("clear sweep: %0d beats before the edge, %0d at it, %0d after it", before_edge, at_edge, after_edge));
+    if (before_edge == 0 || at_edge == 0 || after_edge == 0)
+      fail("clear sweep did not place beats before, at and after the edge of the clear");
+    sink_force_low = 0;
+    apply_core_reset();
+    length_expected = 4'h0;
+  endtask
+
+  task automatic test_tlast();
+    int width[4] = '{256, 384, 256, 512};
+    int height[4] = '{16, 16, 16, 16};
+    stripe_record partial[4];
+    stripe_record list[$];
+    stripe_record open_row;
+    int error_beat[4] = '{4, 10, 21, 0};
+    int sent[4] = '{10, 15, 30, 7};
+
+    ahb_expect(ADDR_ID, ID_VALUE, "ID");
+    configure_all(width, height, 4'hF);
+    expect_length_bits("before any stream");
+
+    // each TDEST in turn, the others streaming
+    background_mask = 4'hF;
+    background_on = 1;
+    fork
+      run_background();
+    join_none
+    source_gap_percent = 10;
+    sink_ready_percent = 90;
+    for (int p = 0; p < 4; p++) begin
+      background_mask = 4'hF & ~4'(1 << p);
+      wait_dest_sent(p);
+      tlast_enabled_partition(p);
+      background_mask = 4'hF;
+    end
+
+    // disabled partition
+    background_mask = 4'b1011;
+    wait_dest_sent(2);
+    program_enables(4'b1011);
+    traffic_enable[2] = 0;
+    settle();
+    tlast_disabled_partition(2);
+    program_enables(4'hF);
+    traffic_enable[2] = 1;
+    settle();
+    send_stripes('{new_record(make_stripe(2, next_k(2), traffic_width[2], 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9))}, 1);
+    background_on = 0;
+    wait_done("length errors among legal traffic");
+    wait_status_idle("length errors among legal traffic");
+
+    source_gap_percent = 0;
+    sink_ready_percent = 100;
+    tlast_clear_sweep();
+    program_enables(4'hF);
+    settle();
+
+    // a core reset clears the bits and the counts of rows left open
+    for (int p = 0; p < 4; p++) begin
+      partial[p] = new_record(make_stripe(p, next_k(p), traffic_width[p], 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
+      partial[p].model.input_beats(partial[p].beats);
+      partial[p].beats[error_beat[p]].last = !partial[p].beats[error_beat[p]].last;
+      register_stripe(partial[p]);
+      push_beats(partial[p], 0, sent[p] - 1);
+    end
+    foreach (partial[p])
+      wait_accepted(partial[p], sent[p]);
+    length_expected = 4'hF;
+    expect_length_bits("rows left open before a core reset");
+    apply_core_reset();
+    length_expected = 4'h0;
+    expect_length_bits("after a core reset");
+    for (int p = 0; p < 4; p++)
+      list.push_back(new_record(make_stripe(p, next_k(p), traffic_width[p], 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
+    send_stripes(list, 1);
+    wait_done("legal stripes after a core reset");
+    expect_length_bits("legal stripes after a core reset");
+
+    // hresetn alone keeps the core's bits
+    open_row = new_record(make_stripe(1, next_k(1), traffic_width[1], 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9));
+    open_row.model.input_beats(open_row.beats);
+    open_row.beats[3 * BEATS_IN + BEATS_IN - 1].last = 0;
+    register_stripe(open_row);
+    push_beats(open_row, 0, 6 * BEATS_IN - 1);
+    wait_accepted(open_row, 6 * BEATS_IN);
+    length_expected = 4'b0010;
+    expect_length_bits("tlast missing before hresetn");
+    apply_fabric_reset();
+    push_beats(open_row, 6 * BEATS_IN, open_row.beats.size() - 1);
+    expect_length_bits("after hresetn alone");
+    configure_all(width, height, 4'hF);
+    clear_length_error(1, "COUNTER_CLEAR after hresetn");
+    wait_done("stripe under way across hresetn");
+
+    // counters after the clears
+    clear_counters(4'hF);
+    settle();
+    list.delete();
+    for (int p = 0; p < 4; p++)
+      list.push_back(new_record(make_stripe(p, next_k(p), traffic_width[p], 16, PIXELS_RANDOM, RADIUS_SMOOTH, 9)));
+    send_stripes(list, 1);
+    wait_done("tlast, last stripes");
+    wait_status_idle("tlast, last stripes");
+    check_counters("tlast, last stripes");
+  endtask
+
+  // A run may name several tests, separated by commas, which then follow
+  // each other in one simulation.
   task automatic run_test();
-    case (test_name)
-      "smooth": test_smooth();
-      "steps": test_steps();
-      "edges": test_edges();
-      "backpressure": test_backpressure();
-      "noninterleaved": test_noninterleaved();
-      "ahb": test_ahb();
-      "reset_core": test_reset_core();
-      "reset_fabric": test_reset_fabric();
-      "reset_both": test_reset_both();
-      "drain": test_drain();
-      "model": test_model();
-      "workload": test_workload();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    string names[$];
+    int start;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (names[i]) begin
+      sink_ready_percent = 100;
+      sink_force_low = 0;
+      sink_force_high = 0;
+      source_gap_percent = 0;
+      case (names[i])
+        "smooth": test_smooth();
+        "steps": test_steps();
+        "edges": test_edges();
+        "backpressure": test_backpressure();
+        "noninterleaved": test_noninterleaved();
+        "ahb": test_ahb();
+        "reset_core": test_reset_core();
+        "reset_fabric": test_reset_fabric();
+        "reset_both": test_reset_both();
+        "drain": test_drain();
+        "model": test_model();
+        "workload": test_workload();
+        "tlast": test_tlast();
+        default: fail($sformatf("unknown test %s", names[i]));
+      endcase
+      expect_length_bits($sformatf("end of %s", names[i]));
+    end
   endtask
 
   initial begin
