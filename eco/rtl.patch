diff -ru a/rtl/ftdmx_out.sv b/rtl/ftdmx_out.sv
--- a/rtl/ftdmx_out.sv
+++ b/rtl/ftdmx_out.sv
@@ -1,6 +1,6 @@
 // Output stage of the drift pass. The post slices' words are packed into 128-bit
-// beats (at two lanes, two issues make one beat) and queued in a 16-entry FIFO.
-// The FIFO is a 15-entry circular store behind a head register that drives bin_*
+// beats (at two lanes, two issues make one beat) and queued in a 17-entry FIFO.
+// The FIFO is a 16-entry circular store behind a head register that drives bin_*
 // directly. A beat that finds the store empty and the head free goes straight to the head.
 module ftdmx_out #(
   parameter int LANES = 4
@@ -21,7 +21,7 @@
   output logic                frame_sent
 );
 
-  localparam int DEPTH = 16;
+  localparam int DEPTH = 17;
   localparam int STORE = DEPTH - 1;
 
   // beat assembly
@@ -73,18 +73,21 @@
   // head and store control
   logic       head_open;
   logic       store_empty;
+  logic       store_empty_q;
   logic       store_full;
   logic       head_from_store;
   logic       head_from_beat;
   logic       head_load;
   logic       store_write;
-  logic [3:0] store_count;
+  logic [4:0] store_count;
   logic [3:0] write_index;
   logic [3:0] read_index;
 
   assign head_open = ~bin_valid | bin_ready;
-  assign store_empty = store_count == 4'd0;
-  assign store_full = store_count == 4'(STORE);
+  // The store's empty flag is a register of its own beside the count, so that the head's
+  // 128 data selects start at a register and not behind the count's compare.
+  assign store_empty = store_empty_q;
+  assign store_full = store_count == 5'(STORE);
   assign head_from_store = head_open & ~store_empty;
   assign head_from_beat = head_open & store_empty & beat_valid;
   assign head_load = head_from_store | head_from_beat;
@@ -92,16 +95,19 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      store_count <= 4'd0;
+      store_count <= 5'd0;
+      store_empty_q <= 1'b1;
       write_index <= 4'd0;
       read_index <= 4'd0;
       bin_valid <= 1'b0;
       bin_last <= 1'b0;
     end else begin
       if (store_write && !head_from_store) begin
-        store_count <= store_count + 4'd1;
+        store_count <= store_count + 5'd1;
+        store_empty_q <= 1'b0;
       end else if (head_from_store && !store_write) begin
-        store_count <= store_count - 4'd1;
+        store_count <= store_count - 5'd1;
+        store_empty_q <= store_count == 5'd1;
       end
 
       if (store_write) begin
@@ -127,6 +133,7 @@
   always_ff @(posedge clk) begin
     if (!rst) begin
       assert (!(store_write && store_full && !head_from_store));
+      assert (store_empty_q == (store_count == 5'd0));
     end
   end
 
@@ -139,9 +146,12 @@
     logic [127:0] data;
     logic         last;
 
+    // An entry is written by every beat at the write index, also one that goes straight
+    // to the head: that beat lands in a free entry that the count does not hold, and the
+    // enable stays clear of bin_ready, which reaches these clock gates late.
     ftdmx_clock_gate u_entry_gate (
       .clk         (clk),
-      .enable      (store_write && write_index == 4'(i)),
+      .enable      (beat_valid && write_index == 4'(i)),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
diff -ru a/rtl/ftdmx_seq.sv b/rtl/ftdmx_seq.sv
--- a/rtl/ftdmx_seq.sv
+++ b/rtl/ftdmx_seq.sv
@@ -74,7 +74,7 @@
 );
 
   localparam int SLOTS = 16 / LANES;
-  localparam int CREDITS = 16;
+  localparam int CREDITS = 17;
   localparam int QUEUE_DEPTH = 4;
 
   typedef enum logic [2:0] {
