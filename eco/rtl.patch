--- a/rtl/vbe_ahb_regs.sv
+++ b/rtl/vbe_ahb_regs.sv
@@ -30,10 +30,10 @@
   output logic [3:0]       clear_bits,
 
   // status snapshot
-  input  logic [395:0]     status
+  input  logic [399:0]     status
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5642_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5642_0002;
   localparam logic [13:0] WIDTH_RESET = 14'd3840;
   localparam logic [12:0] HEIGHT_RESET = 13'd2160;
 
@@ -126,7 +126,7 @@
       read_value = {28'h0, enable_next};
     end
     if (is_status) begin
-      read_value = {20'h0, status[11:0]};
+      read_value = {16'h0, status[399:396], status[11:0]};
     end
     if (is_width) begin
       read_value = {18'h0, width[config_part]};
--- a/rtl/vbe_axis_rx.sv
+++ b/rtl/vbe_axis_rx.sv
@@ -6,7 +6,8 @@
 // circular queue of its tdest when that queue has room and no vbe_dist reads
 // the same memory in that cycle. Stripes of a disabled partition are accepted
 // and dropped here, and the first beat of every kept stripe carries the
-// partition's width and height to vbe_dist.
+// partition's width and height to vbe_dist. From release 1.1 the receiver
+// also checks each TDEST's row length against s_axis_tlast.
 module vbe_axis_rx (
   input  logic                clk,
   input  logic                rst_n,
@@ -27,6 +28,10 @@
   input  logic [3:0][12:0]    cfg_height,
   output logic [3:0]          discarding,
 
+  // row length check
+  input  logic [3:0]          length_clear,
+  output logic [3:0]          length_error,
+
   // queue pointers
   output logic [3:0][7:0]     write_ptr,
   input  logic [3:0][7:0]     read_ptr,
@@ -94,6 +99,38 @@
     end
   end
 
+  // row length check
+  // Every accepted beat counts, kept or dropped. A row starts at a stripe's
+  // first beat, after a tlast and after a 22nd beat without tlast, so a
+  // source that never sets tlast keeps failing and a long row is back in
+  // step from its tlast. A mismatch in the cycle of a clear still sets the
+  // error.
+  localparam int ROW_BEATS = 22;
+
+  logic [3:0][4:0] row_beat;
+  logic [4:0]      beat_index;
+  logic            row_end;
+  logic            length_mismatch;
+
+  assign beat_index = first_beat ? 5'd0 : row_beat[in_dest];
+  assign row_end = (beat_index == 5'(ROW_BEATS - 1));
+  assign length_mismatch = in_valid && ((in_last != row_end) || (first_beat && (row_beat[in_dest] != 5'd0)));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      row_beat <= '0;
+      length_error <= 4'h0;
+    end else begin
+      for (int d = 0; d < 4; d++) begin
+        if (in_valid && (in_dest == 2'(d))) begin
+          row_beat[d] <= (in_last || row_end) ? 5'd0 : beat_index + 5'd1;
+        end
+        length_error[d] <= (length_error[d] && !length_clear[d])
+                        || (length_mismatch && (in_dest == 2'(d)));
+      end
+    end
+  end
+
   // skid FIFO
   // The pointers are one-hot, so the head is an AND-OR of the four entries
   // instead of a multiplexer on each of the 229 bits.
--- a/rtl/vbe_cfg_sync.sv
+++ b/rtl/vbe_cfg_sync.sv
@@ -17,7 +17,7 @@
   input  logic [3:0][12:0] h_height,
   input  logic             h_clear_write,
   input  logic [3:0]       h_clear_bits,
-  output logic [395:0]     h_status,
+  output logic [399:0]     h_status,
 
   // core_clk side
   input  logic             core_clk,
@@ -27,7 +27,7 @@
   output logic [3:0][13:0] core_width,
   output logic [3:0][12:0] core_height,
   output logic [3:0]       core_counter_clear,
-  input  logic [395:0]     core_status
+  input  logic [399:0]     core_status
 );
 
   localparam logic [13:0] WIDTH_RESET = 14'd3840;
@@ -41,14 +41,14 @@
   logic [3:0][13:0] data_width;
   logic [3:0][12:0] data_height;
   logic [3:0]       data_clear;
-  logic [395:0]     status_h_q;
+  logic [399:0]     status_h_q;
   logic             launch;
 
   // core_clk side
   logic             ack_q;
   logic             req_synced;
   logic             capture;
-  logic [395:0]     status_core_q;
+  logic [399:0]     status_core_q;
 
   vbe_sync #(.WIDTH(1)) u_ack_sync (
     .clk (hclk),
--- a/rtl/vbe_top.sv
+++ b/rtl/vbe_top.sv
@@ -72,13 +72,13 @@
   logic [3:0][12:0] h_height;
   logic             h_clear_write;
   logic [3:0]       h_clear_bits;
-  logic [395:0]     h_status;
+  logic [399:0]     h_status;
   logic             cfg_valid;
   logic [3:0]       cfg_enable;
   logic [3:0][13:0] cfg_width;
   logic [3:0][12:0] cfg_height;
   logic [3:0]       counter_clear;
-  logic [395:0]     core_status;
+  logic [399:0]     core_status;
 
   vbe_ahb_regs u_regs (
     .hclk        (hclk),
@@ -130,6 +130,7 @@
   logic [3:0]        in_read_grant;
   logic [3:0]        in_not_empty;
   logic [3:0]        discarding;
+  logic [3:0]        length_error;
   logic [1:0]        in_ce;
   logic [1:0]        in_we;
   logic [1:0][7:0]   in_addr;
@@ -151,6 +152,8 @@
     .cfg_width     (cfg_width),
     .cfg_height    (cfg_height),
     .discarding    (discarding),
+    .length_clear  (counter_clear),
+    .length_error  (length_error),
     .write_ptr     (in_write_ptr),
     .read_ptr      (in_read_ptr),
     .read_request  (in_read_request),
@@ -537,6 +540,7 @@
 
   always_comb begin
     core_status[11:0] = {discarding, in_not_empty, busy};
+    core_status[399:396] = length_error;
     for (int p = 0; p < 4; p++) begin
       core_status[12 + 96 * p +: 32] = in_count[p];
       core_status[44 + 96 * p +: 32] = out_count[p];
