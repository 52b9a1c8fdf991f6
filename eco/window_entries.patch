diff --git a/rtl/coinc_window.sv b/rtl/coinc_window.sv
index 93fd1db..6829aec 100644
--- a/rtl/coinc_window.sv
+++ b/rtl/coinc_window.sv
@@ -1,7 +1,9 @@
 // Charge-sharing coincidence window
 //
-// The window keeps up to WINDOW_DEPTH entries in arrival order as a compacting queue, entry 0
-// the oldest. An arriving event is compared with every entry at once, one cycle before it is
+// The window keeps up to WINDOW_DEPTH + WINDOW_EXTRA entries in arrival order as a compacting
+// queue, entry 0 the oldest. WINDOW_DEPTH sets the longest coincidence time (4 x WINDOW_DEPTH
+// units of 2.5 ns); the extra entries hold the hits that the lag of the time reference keeps in
+// the window at that time, so that a full window needs more than the two lanes can carry. An arriving event is compared with every entry at once, one cycle before it is
 // used, and then merges into the oldest matching entry or is appended at the young end. In the
 // same cycle at most one entry leaves for the binner: the oldest one that has expired against
 // the time reference, or entry 0 when the window is full and the unmatched event needs its place.
@@ -48,7 +50,14 @@ module coinc_window #(
   output logic        busy
 );
 
-  localparam int DEPTH = WINDOW_DEPTH;
+  // At the longest coincidence time, 4 x WINDOW_DEPTH units or WINDOW_DEPTH / 2 lane cycles, an
+  // entry stays until the reference that its expiry bit holds is more than that past it. When the
+  // first event of lane cycle k arrives, that reference is at least lane cycle k - 2 (the FIFO
+  // was empty at its sample and the synchronized count, less 2, was at least k), so the entries
+  // of lane cycles k - 2 - WINDOW_DEPTH / 2 to k - 1 are all still live: two hits each in
+  // WINDOW_DEPTH / 2 + 2 lane cycles, plus the arriving one, WINDOW_DEPTH + 5 places.
+  localparam int WINDOW_EXTRA = 5;
+  localparam int DEPTH = WINDOW_DEPTH + WINDOW_EXTRA;
 
   // incoming event register
   logic        event_valid;
diff --git a/rtl/lane_fifo.sv b/rtl/lane_fifo.sv
index 4ce24ef..f07a995 100644
--- a/rtl/lane_fifo.sv
+++ b/rtl/lane_fifo.sv
@@ -42,7 +42,8 @@ module lane_fifo (
   // STATUS bit 6
   output logic        lane_in_reset,
 
-  // an entry or a drop is on its way, one cycle ahead of fifo_empty and fifo_lost
+  // an entry or a drop is on its way, one cycle ahead of fifo_empty and fifo_lost, also while
+  // the core side is cleared
   output logic        fifo_pending
 );
 
@@ -240,7 +241,9 @@ module lane_fifo (
       fifo_entry = fifo_entry | ({57{read_select[i]}} & entry_data[i]);
     end
   end
-  assign fifo_pending      = !clear && ((write_gray_core != read_gray) || (lost_toggle_core != lost_toggle_seen));
+  // Not masked by the clear, so that the gates that follow it are open for a pop in the first
+  // cycle after the clear: a long window flush can hold the clear until the lane side has written
+  assign fifo_pending      = (write_gray_core != read_gray) || (lost_toggle_core != lost_toggle_seen);
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
