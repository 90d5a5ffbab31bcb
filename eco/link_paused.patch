diff --git a/rtl/link_framer.sv b/rtl/link_framer.sv
index 212df6f..c8be84b 100644
--- a/rtl/link_framer.sv
+++ b/rtl/link_framer.sv
@@ -18,7 +18,8 @@ module link_framer (
   output logic [3:0]  link_data,
   output logic        link_clk,
   input  logic        clear_counters,
-  output logic [15:0] sent_frames
+  output logic [15:0] sent_frames,
+  output logic        link_pause
 );
 
   localparam logic [7:0] FLAG = 8'h7E;
@@ -71,6 +72,7 @@ module link_framer (
   logic        second_nibble;
   logic [3:0]  high_nibble;
   logic        take;
+  logic        link_started;
 
   // Prefetch, up to two words queued or in flight
   assign read_issued = buffer_read_request & buffer_read_grant;
@@ -259,6 +261,21 @@ module link_framer (
     end
   end
 
+  // The link is paused in a cycle in which link_clk is low at an octet
+  // boundary and stays low for a low synchronized link_ready, wherever the
+  // octet lies: in a frame, in an escape pair or in flag fill. The wait from
+  // reset to the first rising edge of link_clk is no pause, so that the
+  // synchronizer's reset value does not count as one.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      link_started <= 1'b0;
+    end else if (link_clk) begin
+      link_started <= 1'b1;
+    end
+  end
+
+  assign link_pause = link_started & ~link_clk & ~second_nibble & ~ready;
+
   // A frame counts as sent when its closing flag goes out, a clear in the
   // same cycle acts first
   assign frame_sent = take & slot_closing;
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 63f5629..4ec07b3 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -24,6 +24,7 @@ module register_file (
   input  logic        busy,
   input  logic        baseline_settled,
   input  logic        fifo_overflow,
+  input  logic        link_pause,
   input  logic [7:0]  sets_stored,
   input  logic        solver_active,
   input  logic [2:0]  active_set,
@@ -88,6 +89,7 @@ module register_file (
   logic        table_access;
   logic [7:0]  sets_in_use;
   logic [15:0] read_value;
+  logic        link_paused;
 
   // Settings
   always_ff @(posedge clk or negedge rst_n) begin
@@ -133,6 +135,18 @@ module register_file (
     end
   end
 
+  // STATUS.link_paused: set by every cycle of a link pause, cleared by a
+  // write of CLEAR with bit 1 set; a pause in the cycle of that write wins
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      link_paused <= 1'b0;
+    end else if (link_pause) begin
+      link_paused <= 1'b1;
+    end else if (reg_write & (reg_address == CLEAR) & reg_write_data[1]) begin
+      link_paused <= 1'b0;
+    end
+  end
+
   // Table port, waits while the solver reads
   assign table_grant = table_address[8] ? recip_grant : kernel_grant;
   assign table_access = (reg_write | reg_read) & (reg_address == TABLE_DATA);
@@ -185,7 +199,7 @@ module register_file (
       BASELINE_HOLDOFF: read_value = {8'd0, baseline_holdoff};
       BASELINE_STUCK: read_value = baseline_stuck;
       TABLE_ADDRESS: read_value = {7'd0, table_address};
-      STATUS: read_value = {sets_in_use, 5'd0, fifo_overflow, baseline_settled, busy};
+      STATUS: read_value = {sets_in_use, 4'd0, link_paused, fifo_overflow, baseline_settled, busy};
       STORED_WINDOWS: read_value = {10'd0, stored_windows};
       DROPPED_WINDOWS: read_value = dropped_windows;
       SOLVED_WINDOWS: read_value = solved_windows;
diff --git a/rtl/unfolder_core.sv b/rtl/unfolder_core.sv
index 739e030..01ae091 100644
--- a/rtl/unfolder_core.sv
+++ b/rtl/unfolder_core.sv
@@ -353,6 +353,7 @@ module unfolder_core (
 
   // Link framer
   logic [3:0] link_data_functional;
+  logic       link_pause;
 
   link_framer u_link_framer (
     .clk(clk),
@@ -369,7 +370,8 @@ module unfolder_core (
     .link_data(link_data_functional),
     .link_clk(link_clk),
     .clear_counters(clear_counters),
-    .sent_frames(sent_frames)
+    .sent_frames(sent_frames),
+    .link_pause(link_pause)
   );
 
   // Scan outputs share the link data pads
@@ -427,6 +429,7 @@ module unfolder_core (
     .busy(store_full),
     .baseline_settled(baseline_settled),
     .fifo_overflow(fifo_overflow),
+    .link_pause(link_pause),
     .sets_stored(sets_stored),
     .solver_active(solver_active),
     .active_set(active_set),
