diff -ruN pa/rtl/vbe_ahb_regs.sv pb/rtl/vbe_ahb_regs.sv
--- a/rtl/vbe_ahb_regs.sv
+++ b/rtl/vbe_ahb_regs.sv
@@ -5,6 +5,13 @@
 // without wait states. A write to WIDTH_p or HEIGHT_p takes one wait state in
 // which hwdata is checked, because an error on the written value could not
 // otherwise come from a flop. Errors leave the register as it was.
+//
+// The master may start a transfer on the first hclk edge after hresetn rises,
+// two edges before rst_n is released. The address and response flops have no
+// reset, so they take that transfer; in reset the master issues only IDLE,
+// which brings them to idle within two edges. A transfer taken while rst_n is
+// still low is marked early, and its write lands in the registers although
+// they are held in reset until then.
 module vbe_ahb_regs (
   input  logic             hclk,
   input  logic             hresetn,
@@ -29,7 +36,8 @@
   output logic             clear_write,
   output logic [3:0]       clear_bits,
 
-  // status snapshot
+  // status snapshot, zero until status_valid
+  input  logic             status_valid,
   input  logic [399:0]     status
 );
 
@@ -45,6 +53,7 @@
   logic        check_width_q;
   logic        check_height_q;
   logic [1:0]  write_part_q;
+  logic        early_q;
 
   // address decode
   logic       transfer;
@@ -91,27 +100,37 @@
                                     : (hwdata[12:0] >= 13'd16);
 
   // register writes
+  // A write whose data phase was cut by hresetn falling lands nowhere, since
+  // it was not taken early.
+  logic       live;
+  logic       write_ctrl;
+  logic       write_width;
+  logic       write_height;
   logic [3:0] enable_next;
 
-  assign enable_next = (write_ctrl_q && data_phase_okay) ? hwdata[3:0] : enable;
+  assign live = rst_n || early_q;
+  assign write_ctrl = write_ctrl_q && data_phase_okay && live;
+  assign write_width = checking && value_good && check_width_q && live;
+  assign write_height = checking && value_good && check_height_q && live;
+  assign enable_next = write_ctrl ? hwdata[3:0] : (rst_n ? enable : 4'h0);
 
   always_ff @(posedge hclk) begin
-    if (!rst_n) begin
-      enable <= 4'h0;
-      width <= {4{WIDTH_RESET}};
-      height <= {4{HEIGHT_RESET}};
-    end else begin
-      enable <= enable_next;
-      if (checking && value_good && check_width_q) begin
-        width[write_part_q] <= hwdata[13:0];
+    enable <= enable_next;
+    for (int p = 0; p < 4; p++) begin
+      if (write_width && (write_part_q == 2'(p))) begin
+        width[p] <= hwdata[13:0];
+      end else if (!rst_n) begin
+        width[p] <= WIDTH_RESET;
       end
-      if (checking && value_good && check_height_q) begin
-        height[write_part_q] <= hwdata[12:0];
+      if (write_height && (write_part_q == 2'(p))) begin
+        height[p] <= hwdata[12:0];
+      end else if (!rst_n) begin
+        height[p] <= HEIGHT_RESET;
       end
     end
   end
 
-  assign clear_write = write_clear_q && data_phase_okay;
+  assign clear_write = write_clear_q && data_phase_okay && live;
   assign clear_bits = hwdata[3:0];
 
   // read multiplexer
@@ -125,7 +144,7 @@
     if (is_ctrl) begin
       read_value = {28'h0, enable_next};
     end
-    if (is_status) begin
+    if (is_status && status_valid) begin
       read_value = {16'h0, status[399:396], status[11:0]};
     end
     if (is_width) begin
@@ -134,23 +153,14 @@
     if (is_height) begin
       read_value = {19'h0, height[config_part]};
     end
-    if (is_counter) begin
+    if (is_counter && status_valid) begin
       read_value = status[12 + 32 * (3 * int'(counter_part) + int'(counter_kind)) +: 32];
     end
   end
 
   // response and pending write
   always_ff @(posedge hclk) begin
-    if (!rst_n) begin
-      ready_q <= 1'b1;
-      error_q <= 1'b0;
-      rdata_q <= 32'h0;
-      write_ctrl_q <= 1'b0;
-      write_clear_q <= 1'b0;
-      check_width_q <= 1'b0;
-      check_height_q <= 1'b0;
-      write_part_q <= 2'd0;
-    end else if (checking) begin
+    if (checking) begin
       ready_q <= value_good;
       error_q <= !value_good;
       check_width_q <= 1'b0;
@@ -166,14 +176,13 @@
       check_width_q <= transfer && hwrite && !address_error && is_width;
       check_height_q <= transfer && hwrite && !address_error && is_height;
       write_part_q <= config_part;
+      early_q <= !rst_n;
     end
   end
 
-  // The slave is idle and OKAY while hresetn is asserted. Between the release
-  // of hresetn and that of the synchronised reset, hreadyout is held low, so
-  // a transfer started in the first cycle after release waits for the slave.
-  assign hreadyout = (ready_q && rst_n) || !hresetn;
-  assign hresp = error_q && rst_n;
+  // idle and OKAY while hresetn is asserted
+  assign hreadyout = ready_q || !hresetn;
+  assign hresp = error_q && hresetn;
   assign hrdata = rdata_q;
 
 endmodule
diff -ruN pa/rtl/vbe_axis_tx.sv pb/rtl/vbe_axis_tx.sv
--- a/rtl/vbe_axis_tx.sv
+++ b/rtl/vbe_axis_tx.sv
@@ -1,11 +1,16 @@
 // Output stream sender and OUT memory port control
 //
 // Gather writes take an OUT memory ahead of our reads, round robin between the
-// two partitions of a memory. We pick a partition with a complete beat round
-// robin among those whose memory is free, capture the read data into a
-// three-entry FIFO and move its head into the port register whenever that
-// register is empty or its beat is taken. Reads are issued while the FIFO
-// has room for the read in flight, which keeps one beat a cycle.
+// two partitions of a memory. We read the partitions with a complete beat in
+// one fixed rotation, capture the read data into a three-entry FIFO and move
+// its head into the port register whenever that register is empty or its beat
+// is taken. Reads are issued while the FIFO has room for the read in flight,
+// which keeps one beat a cycle while the memories are free. The next
+// partition in the rotation is read when its memory is free. While a gather
+// write holds that memory the sender waits and reads no other partition, so
+// no partition gets a second turn while another waits. This costs up to a
+// fifth of the read slots in a drain, well above the half that four
+// partitions at one pixel a cycle need.
 module vbe_axis_tx (
   input  logic                clk,
   input  logic                rst_n,
@@ -69,7 +74,7 @@
   logic       in_flight;
   logic [1:0] in_flight_dest;
   logic       room;
-  logic [3:0] eligible;
+  logic       waiting;
   logic [1:0] last_dest;
   logic       read;
   logic [1:0] read_dest;
@@ -79,22 +84,25 @@
   always_comb begin
     for (int p = 0; p < 4; p++) begin
       queue_not_empty[p] = (write_ptr[p] != read_ptr[p]);
-      eligible[p] = queue_not_empty[p] && !write_busy[p/2] && room;
     end
   end
 
-  // round robin, starting after the last partition served
+  // Rotation: the first partition after the last one read whose queue holds
+  // a complete beat. Between two reads of a partition that waits, each other
+  // partition is read at most once, so at most three beats of others.
   always_comb begin
-    read = 1'b0;
+    waiting = 1'b0;
     read_dest = 2'd0;
     for (int i = 4; i >= 1; i--) begin
-      if (eligible[2'(last_dest + 2'(i))]) begin
-        read = 1'b1;
+      if (queue_not_empty[2'(last_dest + 2'(i))]) begin
+        waiting = 1'b1;
         read_dest = 2'(last_dest + 2'(i));
       end
     end
   end
 
+  assign read = waiting && room && !write_busy[read_dest[1]];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_dest <= 2'd3;
diff -ruN pa/rtl/vbe_cfg_sync.sv pb/rtl/vbe_cfg_sync.sv
--- a/rtl/vbe_cfg_sync.sv
+++ b/rtl/vbe_cfg_sync.sv
@@ -5,7 +5,12 @@
 // snapshot and toggles ack. When ack comes back, the hclk side takes the
 // snapshot and starts the next transfer in the same cycle, so each data register
 // only changes while the other side is not sampling it. A reset of either side
-// alone is healed by the next transfer.
+// holds that side of the handshake still and never moves a toggle or the data.
+//
+// After its reset the core drops the first transfer it takes, which may have
+// been launched before the release, so the first copy it marks valid was
+// launched after it. The hclk side likewise shows no snapshot until its second
+// transfer after its own release.
 module vbe_cfg_sync (
   input  logic             scan_en,
 
@@ -17,6 +22,7 @@
   input  logic [3:0][12:0] h_height,
   input  logic             h_clear_write,
   input  logic [3:0]       h_clear_bits,
+  output logic             h_status_valid,
   output logic [399:0]     h_status,
 
   // core_clk side
@@ -34,73 +40,79 @@
   localparam logic [12:0] HEIGHT_RESET = 13'd2160;
 
   // hclk side
+  logic             h_run;
   logic             req_q;
   logic             ack_synced;
+  logic             launch;
+  logic             launched_q;
   logic [3:0]       clear_pending;
   logic [3:0]       data_enable;
   logic [3:0][13:0] data_width;
   logic [3:0][12:0] data_height;
   logic [3:0]       data_clear;
   logic [399:0]     status_h_q;
-  logic             launch;
 
   // core_clk side
+  logic             core_run;
   logic             ack_q;
   logic             req_synced;
   logic             capture;
+  logic             fresh_q;
   logic [399:0]     status_core_q;
 
+  // The reset reaches the hclk side through a plain synchronizer, so that it
+  // stops and starts on clock edges and never moves a clock gate's enable
+  // between them.
+  vbe_sync #(.WIDTH(1)) u_h_run_sync (
+    .clk (hclk),
+    .d   (h_rst_n),
+    .q   (h_run)
+  );
+
   vbe_sync #(.WIDTH(1)) u_ack_sync (
     .clk (hclk),
     .d   (ack_q),
     .q   (ack_synced)
   );
 
-  assign launch = (ack_synced == req_q);
+  assign launch = (ack_synced == req_q) && h_run;
 
+  // The toggles have no reset, because any pair of values is a state of the
+  // handshake, and a reset that moved one would send a transfer the other
+  // side did not make. A clear written while the side is held still rides on
+  // its first transfer.
   always_ff @(posedge hclk) begin
-    if (!h_rst_n) begin
-      req_q <= 1'b0;
-      clear_pending <= 4'h0;
-    end else begin
-      if (launch) begin
-        req_q <= !req_q;
-      end
+    if (launch) begin
+      req_q <= !req_q;
+    end
 
-      // A clear request rides on the next transfer only.
-      clear_pending <= (launch ? 4'h0 : clear_pending) | (h_clear_write ? h_clear_bits : 4'h0);
+    if (!h_run) begin
+      launched_q <= 1'b0;
+      h_status_valid <= 1'b0;
+    end else if (launch) begin
+      launched_q <= 1'b1;
+      h_status_valid <= launched_q;
     end
+
+    clear_pending <= ((launch || !h_rst_n) ? 4'h0 : clear_pending) | (h_clear_write ? h_clear_bits : 4'h0);
   end
 
   // hclk data and snapshot registers
-  // The reset goes through the gate enable and an AND on the data, which is
-  // cheaper than an enable multiplexer on each of the 512 flops.
-  logic h_load;
   logic h_load_clk;
 
-  assign h_load = launch || !h_rst_n;
-
   vbe_clock_gate u_h_gate (
     .clk     (hclk),
-    .enable  (h_load),
+    .enable  (launch),
     .scan_en (scan_en),
     .gclk    (h_load_clk)
   );
 
   always_ff @(posedge h_load_clk) begin
-    if (!h_rst_n) begin
-      data_enable <= 4'h0;
-      data_width <= {4{WIDTH_RESET}};
-      data_height <= {4{HEIGHT_RESET}};
-      data_clear <= 4'h0;
-      status_h_q <= '0;
-    end else begin
-      data_enable <= h_enable;
-      data_width <= h_width;
-      data_height <= h_height;
-      data_clear <= clear_pending;
-      status_h_q <= status_core_q;
-    end
+    data_enable <= h_enable;
+    data_width <= h_width;
+    data_height <= h_height;
+    data_clear <= clear_pending;
+    status_h_q <= status_core_q;
   end
 
   assign h_status = status_h_q;
@@ -115,54 +127,94 @@
   // The core reset reaches most of the core flops, so the handshake takes a
   // registered copy of its own to keep it off the snapshot paths. It is kept
   // apart from the equal flops of the partition reset pipelines, which sit
-  // beside the partitions.
-  logic core_rst_q;
-
+  // beside the partitions. One flop, not two, so that no capture takes the
+  // status of a core already in reset.
   (* keep *)
   always_ff @(posedge core_clk) begin
-    core_rst_q <= core_rst_n;
+    core_run <= core_rst_n;
   end
 
-  assign capture = (req_synced != ack_q) && core_rst_q;
+  assign capture = (req_synced != ack_q) && core_run;
 
   always_ff @(posedge core_clk) begin
-    if (!core_rst_q) begin
-      ack_q <= 1'b0;
+    if (capture) begin
+      ack_q <= !ack_q;
+    end
+
+    if (!core_run) begin
+      fresh_q <= 1'b0;
       core_valid <= 1'b0;
     end else if (capture) begin
-      ack_q <= !ack_q;
-      core_valid <= 1'b1;
+      fresh_q <= 1'b1;
+      core_valid <= fresh_q;
     end
   end
 
-  // core copy and snapshot registers
-  logic core_load;
+  // core copy, reset with the core
   logic core_load_clk;
 
-  assign core_load = capture || !core_rst_q;
-
   vbe_clock_gate u_core_gate (
     .clk     (core_clk),
-    .enable  (core_load),
+    .enable  (capture || !core_run),
     .scan_en (scan_en),
     .gclk    (core_load_clk)
   );
 
   always_ff @(posedge core_load_clk) begin
-    if (!core_rst_q) begin
+    if (!core_run) begin
       core_enable <= 4'h0;
       core_width <= {4{WIDTH_RESET}};
       core_height <= {4{HEIGHT_RESET}};
-      status_core_q <= '0;
     end else begin
       core_enable <= data_enable;
       core_width <= data_width;
       core_height <= data_height;
-      status_core_q <= core_status;
     end
   end
 
+  // The snapshot changes only at a capture, so a core reset leaves the last
+  // one in place for the hclk side.
+  logic status_clk;
+
+  vbe_clock_gate u_status_gate (
+    .clk     (core_clk),
+    .enable  (capture),
+    .scan_en (scan_en),
+    .gclk    (status_clk)
+  );
+
+  always_ff @(posedge status_clk) begin
+    status_core_q <= core_status;
+  end
+
   // Counters clear at the capture edge, so the snapshot holds the last counts.
   assign core_counter_clear = capture ? data_clear : 4'h0;
 
+  // Handshake data holds still while the other side may sample it: the
+  // configuration from the toggle of req until ack is back, the snapshot from
+  // the toggle of ack until the next req arrives. The copies below serve these
+  // checks alone, and synthesis drops them with the assertions.
+  logic [119:0] config_seen;
+  logic         config_waiting;
+  logic [399:0] status_seen;
+  logic         status_waiting;
+
+  always @(posedge hclk) begin
+    if (config_waiting && !scan_en) begin
+      config_held: assert ({data_enable, data_width, data_height, data_clear} === config_seen)
+        else $error("vbe_cfg_sync: configuration changed while the core may sample it");
+    end
+    config_waiting <= (ack_synced != req_q);
+    config_seen <= {data_enable, data_width, data_height, data_clear};
+  end
+
+  always @(posedge core_clk) begin
+    if (status_waiting && !scan_en) begin
+      status_held: assert (status_core_q === status_seen)
+        else $error("vbe_cfg_sync: snapshot changed while hclk may sample it");
+    end
+    status_waiting <= (req_synced == ack_q);
+    status_seen <= status_core_q;
+  end
+
 endmodule
diff -ruN pa/rtl/vbe_top.sv pb/rtl/vbe_top.sv
--- a/rtl/vbe_top.sv
+++ b/rtl/vbe_top.sv
@@ -72,6 +72,7 @@
   logic [3:0][12:0] h_height;
   logic             h_clear_write;
   logic [3:0]       h_clear_bits;
+  logic             h_status_valid;
   logic [399:0]     h_status;
   logic             cfg_valid;
   logic [3:0]       cfg_enable;
@@ -99,6 +100,7 @@
     .height      (h_height),
     .clear_write (h_clear_write),
     .clear_bits  (h_clear_bits),
+    .status_valid (h_status_valid),
     .status      (h_status)
   );
 
@@ -111,6 +113,7 @@
     .h_height           (h_height),
     .h_clear_write      (h_clear_write),
     .h_clear_bits       (h_clear_bits),
+    .h_status_valid     (h_status_valid),
     .h_status           (h_status),
     .core_clk           (core_clk),
     .core_rst_n         (core_rst_sync_n),
