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
@@ -110,10 +110,15 @@
   logic        start_waiting;
   logic        start_frame;
   logic        accumulating;
+  logic        waiting;
 
   assign accumulating = phase == PHASE_ACCUMULATE;
   assign start_frame = pending & banks_free & ~cfg_in_reset;
 
+  // A latched start waits from the cycle after its strobe to its start cycle, and its strobes
+  // count from then on, while the histogrammer holds the beats.
+  assign waiting = pending & ~accumulating;
+
   // Frame configuration
 
   logic        config_clk;
@@ -165,6 +170,7 @@
   assign last_beat = last_sweep & (step_count == steps_last) & (group_count == 2'd3);
 
   // A start latched during accumulation holds no beats back, since its frame still needs them.
+  // A waiting start holds them back up to its start cycle, so that none is lost.
   assign cnt_ready = ~rst & ~start_waiting;
   assign accepted = cnt_valid & cnt_ready;
 
@@ -173,6 +179,10 @@
   // lag is 4 x (last step started) minus the frame beats taken. A strobe that starts
   // step m is on time when lag, counted before the strobe's cycle, lies in -4..0. It is
   // clamped at -5 and 8, since any value outside the window already means an error.
+  //
+  // A frame whose start waited past one of its strobes is behind until its beats reach
+  // the strobes, which the step positions of both counters show. Its lag is held at 0 until
+  // then, and its strobes are not timed.
 
   logic [7:0]        strobe_step;
   logic [15:0]       strobe_sweep;
@@ -180,14 +190,22 @@
   logic signed [4:0] lag;
   logic signed [4:0] lag_sum;
   logic signed [4:0] lag_next;
+  logic [7:0]        strobe_steps_last;
+  logic [7:0]        strobe_steps_before_last;
+  logic [15:0]       strobe_sweeps;
   logic              next_is_sweep;
   logic              next_is_final;
+  logic              behind;
+  logic              caught_up;
+  logic              still_behind;
+  logic              strobe_reset;
   logic              lag_in_window;
   logic              lag_positive;
   logic              sweep_strobe;
   logic              step_strobe;
   logic              counted_strobe;
   logic              late_strobe;
+  logic              misplaced;
   logic              order_error;
   logic              strobe_time_error;
   logic              time_error;
@@ -206,18 +224,30 @@
   assign sweep_strobe = gate_sweep_start;
   assign step_strobe = gate_step & ~gate_sweep_start;
 
-  assign next_is_sweep = strobe_step == steps_last;
-  assign next_is_final = (strobe_sweep == sweeps) & (strobe_step == steps_before_last);
+  // A waiting frame takes its configuration in its start cycle, so its strobes are checked
+  // against the registers until then.
+  assign strobe_steps_last = accumulating ? steps_last : 8'(sweep_steps - 9'd1);
+  assign strobe_steps_before_last = accumulating ? steps_before_last : 8'(sweep_steps - 9'd2);
+  assign strobe_sweeps = accumulating ? sweeps : frame_sweeps;
+
+  assign next_is_sweep = strobe_step == strobe_steps_last;
+  assign next_is_final = (strobe_sweep == strobe_sweeps) & (strobe_step == strobe_steps_before_last);
   assign lag_in_window = (lag <= 5'sd0) & (lag >= -5'sd4);
   assign lag_positive = lag > 5'sd0;
 
-  assign counted_strobe = accumulating & ~all_started & (sweep_strobe | step_strobe);
-  assign late_strobe = accumulating & all_started;
+  assign caught_up = accumulating & (step_count == strobe_step) & (sweep_count == strobe_sweep) & (group_count == 2'd0);
+  assign still_behind = behind & ~caught_up;
+
+  assign counted_strobe = (accumulating | waiting) & ~all_started & (sweep_strobe | step_strobe);
+  assign late_strobe = (accumulating | waiting) & all_started;
 
-  assign order_error = armed & ((counted_strobe & (sweep_strobe ^ next_is_sweep)) | (late_strobe & step_strobe));
-  assign strobe_time_error = armed & ((counted_strobe & ~lag_in_window) | (late_strobe & sweep_strobe & lag_positive));
-  assign start_latch = armed & sweep_strobe & (~accumulating | all_started);
-  assign double_error = start_latch & pending;
+  // A gate_sweep_start out of place while the start waits is a second start.
+  assign misplaced = counted_strobe & (sweep_strobe ^ next_is_sweep);
+  assign order_error = armed & ((misplaced & ~(waiting & sweep_strobe)) | (late_strobe & step_strobe));
+  assign strobe_time_error = armed & ((counted_strobe & ~still_behind & ~lag_in_window)
+                                    | (late_strobe & sweep_strobe & (lag_positive | still_behind)));
+  assign start_latch = armed & sweep_strobe & (~(accumulating | waiting) | all_started);
+  assign double_error = (start_latch & pending) | (armed & misplaced & waiting & sweep_strobe);
   assign strobe_error = order_error | strobe_time_error | double_error;
   assign strobe_abort = accumulating & strobe_error;
 
@@ -232,6 +262,10 @@
   assign abort = strobe_abort | last_beat_error;
   assign frame_end = beat_take & last_beat & ~last_beat_error;
 
+  // The strobe counters start over at a latch outside accumulation, and at a frame's last
+  // beat for a start latched after that frame's last strobe.
+  assign strobe_reset = (start_latch & ~accumulating) | frame_end;
+
   always_comb begin
     lag_sum = lag;
     if (counted_strobe) begin
@@ -254,31 +288,37 @@
       group_count <= 2'd0;
       step_count <= 8'd0;
       sweep_count <= 16'd1;
-      strobe_step <= 8'd0;
-      strobe_sweep <= 16'd1;
-      all_started <= 1'b0;
-      lag <= 5'sd0;
     end else if (start_frame) begin
       group_count <= 2'd0;
       step_count <= 8'd0;
       sweep_count <= 16'd1;
+    end else if (beat_take) begin
+      group_count <= group_count + 2'd1;
+      if (group_count == 2'd3) begin
+        if (step_count == steps_last) begin
+          step_count <= 8'd0;
+          sweep_count <= sweep_count + 16'd1;
+        end else begin
+          step_count <= step_count + 8'd1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      strobe_step <= 8'd0;
+      strobe_sweep <= 16'd1;
+      all_started <= 1'b0;
+      behind <= 1'b0;
+      lag <= 5'sd0;
+    end else if (strobe_reset) begin
       strobe_step <= 8'd0;
       strobe_sweep <= 16'd1;
       all_started <= 1'b0;
+      behind <= 1'b0;
       lag <= 5'sd0;
     end else begin
-      if (beat_take) begin
-        group_count <= group_count + 2'd1;
-        if (group_count == 2'd3) begin
-          if (step_count == steps_last) begin
-            step_count <= 8'd0;
-            sweep_count <= sweep_count + 16'd1;
-          end else begin
-            step_count <= step_count + 8'd1;
-          end
-        end
-      end
-
       if (counted_strobe) begin
         if (next_is_sweep) begin
           strobe_step <= 8'd0;
@@ -291,7 +331,11 @@
         end
       end
 
-      if (accumulating) begin
+      behind <= still_behind | (waiting & counted_strobe);
+
+      if (still_behind) begin
+        lag <= 5'sd0;
+      end else if (accumulating) begin
         lag <= lag_next;
       end
     end
@@ -450,7 +494,7 @@
     end else begin
       phase <= phase_next;
       banks_free <= phase_next == PHASE_IDLE;
-      start_waiting <= pending_next && phase_next != PHASE_IDLE && phase_next != PHASE_ACCUMULATE;
+      start_waiting <= pending_next && phase_next != PHASE_ACCUMULATE;
       drift_mode <= phase_next == PHASE_WRITE_WAIT || phase_next == PHASE_DRIFT;
       status_accumulating <= phase_next == PHASE_ACCUMULATE;
       status_drift <= (phase_next == PHASE_WRITE_WAIT || phase_next == PHASE_DRIFT) && !issue_fft;
