--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,7 @@
 
 One frame is the bench's own: the saturating frame of the ``tables`` run, whose tables and counts are written in the bench. Its expected beats come from a copy of the frame arithmetic in ``ftdmx_tb_model.svh``, which works from the tables as the bench has written them. Before that copy is used, it must give the model's beats of the gain and spread frames bit for bit in the same run, or the run fails.
 
-The bench makes ``cfg_clk`` by dividing ``core_clk`` by two in the same process, so the rising edges coincide. ``+period_ns`` sets the ``core_clk`` period (9.615 ns by default). Both resets are held for 16 core cycles at the start. The modules are:
+The bench makes ``cfg_clk`` by dividing ``core_clk`` by two in the same process, so the rising edges coincide. ``+period_ns`` sets the ``core_clk`` period (9.615 ns by default). Both resets are held for 16 core cycles at the start. The bench instantiates ``ftdmx`` with its default parameters (four lanes) and reads the block at its ports alone, as the sign-off bench must. Built with ``+define+FTDMX_TB_LANES=2`` (``-DFTDMX_TB_LANES=2``), it passes LANES = 2 to the block, the workload run checks CONFIG and the frame time against the two-lane figures, and the watchdog allows twice the cycles. That two-lane build is the project's own check and is not part of the sign-off bench. It runs every entry of ``eco/two_lanes.txt``. The modules are:
 
 .. list-table::
    :header-rows: 1
@@ -13,7 +13,7 @@
    * - Module
      - Contents
    * - ``ftdmx_tb``
-     - clocks, resets, the instrument (strobes and the histogrammer's beats, each step's beats after the next strobe), register access, feedthrough and reset-window checks, watchdog
+     - clocks, resets, the instrument (strobes and the histogrammer's beats, each step's beats after the next strobe), register access, feedthrough and reset-window checks, watchdog, cycles with ``bin_ready`` high and no beat, ``bin_valid`` after a core reset, a latched start's wait for the banks
    * - ``ftdmx_tb_runs.svh``
      - the runs, included in ``ftdmx_tb``
    * - ``ftdmx_tb_model.svh``
@@ -23,14 +23,14 @@
    * - ``ftdmx_tb_source``
      - count-stream source with release times, held beats and a throttle
    * - ``ftdmx_tb_sink``
-     - bin-stream sink with high, random or low ``bin_ready``, beat-by-beat comparison with the model and the stream protocol checks
+     - bin-stream sink with high, random, low or toggling ``bin_ready``, beat-by-beat comparison with the model and the stream protocol checks
 
 Some checks run in every run. ``raw_out`` must equal ``raw_in`` from exactly two edges earlier, through both resets. While a core reset has reached the registers, ``cnt_ready`` and ``bin_valid`` must be low, and while a cfg reset has, the slave must accept nothing, give no response and hold ``irq`` low. A beat offered on ``bin_*`` must stay unchanged until it moves. A register access must be answered in the cycle after it is accepted, ``awready`` and ``wready`` must rise together, and a response must not change before the master takes it. No response may come before its transaction has been accepted, and from the third ``cfg_clk`` edge after the cfg reset pin rises the slave must give no response unless a transaction is open.
 
 Runs
 ----
 
-Each run is one ``+test=`` entry. The ``resets`` run goes twice from a random start state (seeds 7 and 11). The times are those of the last sign-off run in the record of the mutation runs, with Verilator 5.046 at four lanes on a shared machine, about 22 s for all nine runs.
+Each run is one ``+test=`` entry. The ``resets`` run goes twice from a random start state (seeds 7 and 11), and ``fifo_resets`` once (seed 5). The times of the first nine runs are those of the last sign-off run in the record of the mutation runs, with Verilator 5.046 at four lanes on a shared machine, about 22 s for all nine. The ``fifo`` and ``fifo_resets`` runs were timed with Verilator 5.046 and the sign-off command's build options, where all eleven runs took 23 to 26 s together. The ``start_wait`` run was timed the same way on a busier machine, where ``workload`` and ``fifo`` took 0.9 s each. Every run passes at two lanes too.
 
 .. list-table::
    :header-rows: 1
@@ -40,7 +40,7 @@
      - Answers
      - Time
    * - ``workload``
-     - four frames (N = 32 and 64, S = 1 and 2) at the instrument's pace with the 45 us gate-reset gap, ``bin_ready`` high, STATUS in each phase, FRAME_COUNT, FRAME_DONE and ``irq``; prints ``FIGURE lanes`` from CONFIG and ``FIGURE frame_cycles``
+     - four frames (N = 32 and 64, S = 1 and 2) at the instrument's pace with the 45 us gate-reset gap, ``bin_ready`` high, STATUS in each phase, FRAME_COUNT, FRAME_DONE and ``irq``; prints ``FIGURE lanes`` from CONFIG and ``FIGURE frame_cycles``, and fails if the longest frame takes more than the planned 4,635 cycles (9,243 at two lanes)
      - throughput and power activity
      - 0.7 s
    * - ``backpressure``
@@ -71,6 +71,83 @@
      - 1,025 sweeps of 132 steps at one beat a cycle with counts from 65,520 to 65,535, so that sums pass 2^26 (``e0`` = 14) and every lane's second operand in stage 0 is a real step
      - S6
      - 8.9 s
+   * - ``fifo``
+     - the output FIFO and its credits in four frames of N = 16: ``bin_ready`` low from before the drift pass, nothing moving for 200 cycles with STATUS at DRIFT and FRAME_COUNT unchanged, then ``bin_ready`` high and a beat in every cycle from the first to beat 511 (at two lanes in the 17 cycles of the beats held); stalls of 100 cycles after beats 100, 233 and 370 of one frame, each drained without a gap; ``bin_ready`` toggling every cycle from a full FIFO to the frame's end, with a beat at every high; beats 495 to 511 held together (single beats out after a stall at beat 480), FRAME_COUNT and FRAME_DONE unchanged until they move in 17 cycles, with ``bin_last`` on beat 511 alone
+     - output FIFO and credits
+     - 0.5 s
+   * - ``fifo_resets``
+     - resets at the minimum length with the output FIFO full or draining: a core reset alone while ``bin_ready`` toggles after a stall; a core reset reaching the registers at every edge from two before to two after the write of beat 16 into the last store entry (see below); a cfg reset alone as the full FIFO drains, the frame finishing with its own configuration and a beat in every cycle through the reset, registers at their reset values; both resets together as the FIFO drains. After a core reset ``bin_valid`` must stay low until the next frame, a count beat waiting on the port must move in the first cycle that ``cnt_ready`` is high (DISCARD_COUNT 1), and a twiddle write offered at the first ``cfg_clk`` edge after the reset must be answered OKAY. After every reset a frame stalled from before the drift pass must come out whole and back to back, as in the ``fifo`` run, so a credit lost or gained in the reset shows as a gap or a wrong beat; random start state
+     - output FIFO and credits, R1, S2
+     - 1.5 to 1.6 s
+   * - ``start_wait``
+     - four frames of N = 64, S = 1 with a step every 12 cycles and the gate-reset gap after each (twice the gap at two lanes); ``bin_ready`` low in the drift pass of frames 1 and 2 for as long as holds the next frame's latched start past 2 and then 25 of its own step strobes (see below), while the histogrammer holds its beats. START_PENDING and ``cnt_ready`` low in each wait, the held beat moving in the first cycle that ``cnt_ready`` is high, each frame whole and equal to the model, ERROR_CAUSE, IRQ_STATUS.ERROR and DISCARD_COUNT 0 with the block armed, frame 4 starting at once, and the frame time of frames 3 and 4 at most the planned one. The run fails if a wait holds no ``gate_step``
+     - starts that wait for the banks, R3, R5
+     - 1.0 s
+
+The ``fifo_resets`` run places its core resets from the ports. With ``bin_ready`` low from before the drift pass, beat 0 goes to the head at the edge where ``bin_valid`` rises (H). The drift pass issues every cycle, the 17 credits let it issue beats 0 to 16 without a wait, and every beat reaches the FIFO 15 cycles after its last issue, so beat 16 is written into the last store entry at edge H + 16 (H + 32 at two lanes, where a beat takes two issues). The registers go into reset at the third edge after the pin falls, so the bench drops the pin after edge H + 13 + d (H + 29 + d) for d from -2 to 2. A probe of the FIFO's own signals, in a build that is not part of the bench, showed the reset with d = 0 at the edge of that write.
+
+On release 1.2's RTL the new checks fail as follows, and the toggling check in ``fifo`` passes there, because at one beat every second cycle the credit loop needs only about nine credits:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Errors
+     - First error
+   * - ``workload``
+     - 1
+     - ``frame time 4666 cycles at 4 lanes, planned 4635``
+   * - ``fifo``
+     - 5
+     - ``stall from the first beat: 31 cycles without a beat in the 512 beats after bin_ready rose``
+   * - ``fifo_resets``
+     - 9
+     - ``frame after a core reset in mid-drain: 31 cycles without a beat in the 512 beats after bin_ready rose``
+
+Built at two lanes, the ``fifo`` and ``fifo_resets`` runs fail on release 1.2's RTL too, with 5 and 9 errors, each for 2 cycles without a beat in the 17 beats after ``bin_ready`` rose.
+
+The ``start_wait`` run sizes each stall from the frame time and the gap. Without a stall the banks are free 15 cycles before the last output beat, 4,620 cycles after the frame's last count beat (9,228 at two lanes), and every stall cycle moves that point one cycle later. At two lanes the drift pass issues a beat every two cycles and has credits to spare, so it goes on through the first 16 cycles of a stall, a figure that the run measured. The stall puts the start halfway between two of its step strobes, so that no strobe falls on the start cycle itself. The two-lane frame takes longer than the 45 us gap, so there the run spaces its frames by twice the gap. Counted in cycles from the previous frame's last count beat, the run gives:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Frame
+     - Lanes
+     - Stall
+     - ``gate_sweep_start``
+     - Start cycle
+     - Strobes in the wait
+     - First beat
+   * - 2
+     - 4
+     - 82
+     - 4,672
+     - 4,702
+     - 2
+     - 4,703
+   * - 2
+     - 2
+     - 170
+     - 9,352
+     - 9,382
+     - 2
+     - 9,383
+   * - 3
+     - 4
+     - 358
+     - 4,672
+     - 4,978
+     - 25
+     - 4,979
+   * - 3
+     - 2
+     - 446
+     - 9,352
+     - 9,658
+     - 25
+     - 9,659
+
+The start cycle is the last with ``cnt_ready`` low. On release 1.3.1's RTL the run fails at frame 2 at both lane counts with 2 errors, the first ``frame 2: ERROR_CAUSE 0x2, IRQ_STATUS.ERROR 1, DISCARD_COUNT 251, STATUS 0x40`` and the second for the frame that never came out.
 
 After a core reset alone the core's synchronizer releases first, and the combined handshake reset, a ``cfg_clk`` register, follows one or two core cycles later. The slave takes "core in reset" from that register, so a table access taken at the edge where it releases is still refused. The bench finds that edge by counting from the pin, as the first ``cfg_clk`` edge from the third edge after the pin rises, and a STATUS read in each of the three cycles confirms it. It plans each access from the slave's own offer-to-acceptance time (two ``cfg_clk`` cycles), measured beforehand, and fails the case if the access is taken at another edge. With edge 1 the first to sample the pin high, the ``resets`` run gives:
 
@@ -141,17 +218,17 @@
      - ``assert-bad-out-half-beat``
      - ``u_two.g_two`` at 125 ns
    * - ``ftdmx_out.sv:129``
-     - four lanes, 17 beats while ``bin_ready`` is low
+     - four lanes, 18 beats while ``bin_ready`` is low
      - ``assert-bad-out-store-full``
-     - ``u_four`` at 305 ns, on the 17th beat
+     - ``u_four`` at 315 ns, on the 18th beat
    * - ``ftdmx_seq.sv:759``
      - ``beat_pop`` while no beat is out
      - ``assert-bad-seq-stray-pop``
-     - ``dut`` at 125 ns, then every cycle (credits stay at 17)
+     - ``dut`` at 125 ns, then every cycle (credits stay at 18)
    * - ``ftdmx_seq.sv:760``
      - ``assert_credit_early.patch`` (a credit taken from ``beat_pop`` instead of ``popped``), one pop after the credits are used up
      - ``assert-bad-seq-credit-early``
-     - ``dut`` at 42,235 ns, followed by line 759 as the count wraps to 31
+     - ``dut`` at 42,245 ns, followed by line 759 as the count wraps to 31
    * - ``ftdmx_seq.sv:761``
      - ``assert_queue_reserve.patch`` (a fifth rescale entry reserved), one frame
      - ``assert-bad-seq-queue-reserve``
@@ -181,6 +258,6 @@
      - ``assert-bad-top-tile-last``
      - ``dut`` at 63,336 ns, at the frame's last word, once
 
-The sequencer and top-level testbenches run a whole frame, and on the unpatched RTL both pass without an error. In the sequencer's frame no beat is popped until the credits have run out, and the testbench checks that exactly 16 beats go out, then one more after a single pop.
+The sequencer and top-level testbenches run a whole frame, and on the unpatched RTL both pass without an error. In the sequencer's frame no beat is popped until the credits have run out, and the testbench checks that exactly 17 beats go out, then one more after a single pop.
 
-Four of the properties hold by construction, so they only guard against a later change. Line 760 restates the credit term of ``issue_drift``, so it can fire only if that term changes. Line 761 holds as long as ``fetch_go`` stops at four reservations, because the queue never holds more than has been reserved. Line 762 holds because ``drift_mode`` is a registered copy of the write-wait and drift phases, while a transform issue needs the transform phases. Line 389 holds because every tile takes the same stream and reset. The output stage uses tile 0's flags alone, so the top-level testbench gets all 512 beats right even with the patch, and the assertion is the only check that sees the other tiles fall out of step. Line 759 is reachable from the sequencer's ports, but in the block ``beat_pop`` comes from the output stage, and once the credit count has passed 16 nothing brings it back short of a reset.
+Four of the properties hold by construction, so they only guard against a later change. Line 760 restates the credit term of ``issue_drift``, so it can fire only if that term changes. Line 761 holds as long as ``fetch_go`` stops at four reservations, because the queue never holds more than has been reserved. Line 762 holds because ``drift_mode`` is a registered copy of the write-wait and drift phases, while a transform issue needs the transform phases. Line 389 holds because every tile takes the same stream and reset. The output stage uses tile 0's flags alone, so the top-level testbench gets all 512 beats right even with the patch, and the assertion is the only check that sees the other tiles fall out of step. Line 759 is reachable from the sequencer's ports, but in the block ``beat_pop`` comes from the output stage, and once the credit count has passed 17 nothing brings it back short of a reset.
--- a/tb/ftdmx_assert_out_tb.sv
+++ b/tb/ftdmx_assert_out_tb.sv
@@ -100,12 +100,12 @@
         two_last = 1'b0;
       end
 
-      // The head and the 15-entry store take 16 beats while bin_ready is low, and the 17th overflows.
+      // The head and the 16-entry store take 17 beats while bin_ready is low, and the 18th overflows.
       "store_full": begin
         four_beats(4);
         cycles(4);
         four_ready = 1'b0;
-        four_beats(16);
+        four_beats(17);
         $display("assert out %s: bad input at %0t", name, $time);
         four_beats(1);
         four_ready = 1'b1;
--- a/tb/ftdmx_assert_seq_tb.sv
+++ b/tb/ftdmx_assert_seq_tb.sv
@@ -3,7 +3,7 @@
 module ftdmx_assert_seq_tb;
 
   localparam int STEPS = 16;
-  localparam int CREDITS = 16;
+  localparam int CREDITS = 17;
   localparam int TIMEOUT = 8000;
 
   logic clk = 1'b0;
--- a/tb/ftdmx_tb.sv
+++ b/tb/ftdmx_tb.sv
@@ -2,6 +2,16 @@
 
 module ftdmx_tb;
 
+  // Lanes of the block. The sign-off bench builds ftdmx with its defaults, so only the
+  // two-lane build of our own check gives FTDMX_TB_LANES and with it a parameter list.
+`ifdef FTDMX_TB_LANES
+  localparam int LANES = `FTDMX_TB_LANES;
+  `define FTDMX_TB_PARAMETERS #(.LANES(LANES))
+`else
+  localparam int LANES = 4;
+  `define FTDMX_TB_PARAMETERS
+`endif
+
   // register map
   localparam logic [11:0] ID = 12'h000;
   localparam logic [11:0] CONFIG = 12'h004;
@@ -77,12 +87,16 @@
   // the instrument's gate-reset gap, 45 us at 104 MHz
   localparam int GAP_CYCLES = 4680;
 
+  // planned frame time, from the last count beat to the last output beat
+  localparam int FRAME_CYCLES = LANES == 4 ? 4635 : 9243;
+
   localparam int unsigned HELD = 32'hFFFF_FFFF;
 
   // bin_ready of the sink
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW = 2;
+  localparam int READY_TOGGLE = 3;
 
   // clocks
   logic core_clk = 1'b0;
@@ -148,7 +162,7 @@
   logic         irq;
   logic [15:0]  scan_out;
 
-  ftdmx dut (
+  ftdmx `FTDMX_TB_PARAMETERS dut (
     .cnt_data         (cnt_data),
     .cnt_valid        (cnt_valid),
     .cnt_ready        (cnt_ready),
@@ -190,6 +204,8 @@
     .scan_out         (scan_out)
   );
 
+`undef FTDMX_TB_PARAMETERS
+
   ftdmx_tb_axi axi (
     .cfg_clk   (cfg_clk),
     .cfg_rst_n (cfg_rst_n),
@@ -265,10 +281,10 @@
     return errors + axi.errors + sink.errors;
   endfunction
 
-  // watchdog
+  // watchdog, set for four lanes and doubled at two
   always @(posedge core_clk)
-    if (cycle > watchdog) begin
-      fail($sformatf("watchdog: run still going after %0d cycles", watchdog));
+    if (cycle > watchdog * (4 / LANES)) begin
+      fail($sformatf("watchdog: run still going after %0d cycles", watchdog * (4 / LANES)));
       $display("BENCH FAIL %s with %0d errors", test, total_errors());
       $finish;
     end
@@ -375,6 +391,81 @@
         read_taken_cycle = cycle;
     end
 
+  // output FIFO of the ECO: a 16-entry store behind the head, and as many credits
+  localparam int FIFO_BEATS = 17;
+
+  // bin_valid must stay low from a core reset until the next frame is played
+  bit expect_no_bins = 0;
+
+  always @(posedge core_clk)
+    if (expect_no_bins && bin_valid) begin
+      fail("bin_valid high after a core reset emptied the output FIFO");
+      expect_no_bins = 0;
+    end
+
+  // cycles with bin_ready high and no beat offered, while 'gap_beats' beats are still to move
+  int gap_beats = 0;
+  int gaps = 0;
+
+  always @(posedge core_clk)
+    if (gap_beats > 0) begin
+      if (bin_ready && !bin_valid)
+        gaps++;
+      if (bin_ready && bin_valid)
+        gap_beats--;
+    end
+
+  // the first core edge of each stretch with cnt_ready high, the one that takes a waiting beat
+  int unsigned cnt_ready_rise_cycle = 0;
+  bit cnt_ready_before = 0;
+
+  always @(posedge core_clk) begin
+    if (cnt_ready && !cnt_ready_before)
+      cnt_ready_rise_cycle = cycle;
+    cnt_ready_before = cnt_ready;
+  end
+
+  // a latched start's wait, from its gate_sweep_start to the frame's first beat
+  bit watch_start = 0;
+  int unsigned start_strobe_cycle = 0;
+  int unsigned start_ready_cycle = 0;
+  int unsigned start_beat_cycle = 0;
+  int start_low_edges = 0;
+  int start_wait_steps = 0;
+  int start_held_edges = 0;
+
+  always @(posedge core_clk)
+    if (watch_start) begin
+      if (start_strobe_cycle == 0) begin
+        if (gate_sweep_start)
+          start_strobe_cycle = cycle;
+      end else if (start_beat_cycle == 0) begin
+        if (!cnt_ready) begin
+          start_low_edges++;
+          if (gate_step)
+            start_wait_steps++;
+          if (cnt_valid)
+            start_held_edges++;
+        end else if (start_ready_cycle == 0) begin
+          start_ready_cycle = cycle;
+        end
+        if (cnt_valid && cnt_ready) begin
+          start_beat_cycle = cycle;
+          watch_start = 0;
+        end
+      end
+    end
+
+  task automatic watch_next_start();
+    start_strobe_cycle = 0;
+    start_ready_cycle = 0;
+    start_beat_cycle = 0;
+    start_low_edges = 0;
+    start_wait_steps = 0;
+    start_held_edges = 0;
+    watch_start = 1;
+  endtask
+
   // time
   task automatic wait_cycles(input int count);
     repeat (count) @(posedge core_clk);
@@ -811,6 +902,9 @@
       "tables": run_tables();
       "extremes": run_extremes();
       "wide": run_wide();
+      "fifo": run_fifo();
+      "fifo_resets": run_fifo_resets();
+      "start_wait": run_start_wait();
       default: fail($sformatf("no run named %s", test));
     endcase
 
--- a/tb/ftdmx_tb_runs.svh
+++ b/tb/ftdmx_tb_runs.svh
@@ -12,8 +12,8 @@
   check_reg(ID, 32'h4644_4D58);
   read_reg(CONFIG, lanes);
   $display("FIGURE lanes %0d", lanes[3:0]);
-  if (lanes[3:0] != 4)
-    fail($sformatf("CONFIG reports %0d lanes, the default is 4", lanes[3:0]));
+  if (lanes[3:0] != LANES)
+    fail($sformatf("CONFIG reports %0d lanes, the bench built %0d", lanes[3:0], LANES));
 
   write_reg(IRQ_ENABLE, 32'h1);
   configure(frames[0]);
@@ -60,6 +60,10 @@
       next_strobe = cycle + 8;
   end
   $display("FIGURE frame_cycles %0d", most);
+
+  // planned frame time
+  if (most > FRAME_CYCLES)
+    fail($sformatf("frame time %0d cycles at %0d lanes, planned %0d", most, LANES, FRAME_CYCLES));
 endtask
 
 // Random bin_ready, then a stall past the frame's slack while the next frame's strobe arrives.
@@ -879,7 +883,7 @@
 
   // reset values
   check_reg(ID, 32'h4644_4D58);
-  check_reg(CONFIG, 4, 32'hF);
+  check_reg(CONFIG, LANES, 32'hF);
   check_reg(CONTROL, 0);
   check_reg(STATUS, 0);
   check_reg(ERROR_CAUSE, 0);
@@ -1023,3 +1027,428 @@
   check_reg(FRAME_COUNT, 1);
   check_reg(ERROR_CAUSE, 0);
 endtask
+
+// Output FIFO and credits
+
+// Beats that must leave back to back once bin_ready rises on a full FIFO, with 'left' beats of
+// the frame still to move. At four lanes that is the rest of the frame, since the 17 credits cover
+// the credit loop. At two lanes a beat takes two issues, so only the 17 beats held come back to back.
+function automatic int back_to_back(input int left);
+  return LANES == 4 || left < FIFO_BEATS ? left : FIFO_BEATS;
+endfunction
+
+// bin_ready goes low after output beat 'beat' of the frame, and one more beat can move at the next edge
+task automatic stall_after(input int beat);
+  settle();
+  while (sink.beat < beat) begin
+    @(posedge core_clk);
+    settle();
+  end
+  sink.ready_mode = READY_LOW;
+endtask
+
+task automatic wait_first_bin(input string where);
+  int waited = 0;
+  settle();
+  while (!bin_valid && waited < 20000) begin
+    @(posedge core_clk);
+    settle();
+    waited++;
+  end
+  if (!bin_valid)
+    fail($sformatf("%s: no beat offered after %0d cycles", where, waited));
+endtask
+
+// one beat moves: bin_ready is high for exactly one edge
+task automatic release_one();
+  settle();
+  sink.ready_mode = READY_HIGH;
+  @(posedge core_clk);
+  settle();
+  sink.ready_mode = READY_LOW;
+  @(posedge core_clk);
+  settle();
+endtask
+
+// bin_ready high after a stall of at least 100 cycles, then the beats must move without a gap
+task automatic release_stall(input string where);
+  int left;
+  int want;
+  left = 512 - sink.beat;
+  want = back_to_back(left);
+  gaps = 0;
+  gap_beats = want;
+  sink.ready_mode = READY_HIGH;
+  wait_frames(sink.frames_done + 1);
+  if (gaps != 0 || gap_beats != 0)
+    fail($sformatf("%s: %0d cycles without a beat in the %0d beats after bin_ready rose",
+                   where, gaps, want));
+  gap_beats = 0;
+endtask
+
+task automatic run_fifo();
+  int stalls[3] = '{100, 233, 370};
+
+  watchdog = 60000;
+  load_tables();
+  configure(SHORT_A);
+  arm();
+
+  // bin_ready low from before the drift pass, then the whole frame back to back
+  sink.ready_mode = READY_LOW;
+  sink.expect_frame(SHORT_A);
+  play(plan(SHORT_A, 8));
+  wait_source_empty();
+  wait_first_bin("stall from the first beat");
+  wait_cycles(200);
+  if (sink.beat != 0 || !bin_valid)
+    fail($sformatf("stall from the first beat: %0d beats moved with bin_ready low", sink.beat));
+  check_reg(FRAME_COUNT, 0);
+  check_reg(STATUS, ARMED | DRIFT);
+  release_stall("stall from the first beat");
+  check_reg(FRAME_COUNT, 1);
+
+  // three stalls in one frame, each ending at another store entry
+  sink.expect_frame(SHORT_A);
+  play(plan(SHORT_A, 8));
+  wait_source_empty();
+  foreach (stalls[i]) begin
+    stall_after(stalls[i]);
+    wait_cycles(100);
+    if (i < 2) begin
+      gaps = 0;
+      gap_beats = LANES == 4 ? stalls[i + 1] - sink.beat : FIFO_BEATS;
+      sink.ready_mode = READY_HIGH;
+      wait_output_beat(sink.beat + gap_beats);
+      if (gaps != 0)
+        fail($sformatf("%0d cycles without a beat after the stall at beat %0d", gaps, stalls[i]));
+      gap_beats = 0;
+    end
+  end
+  release_stall($sformatf("stall at beat %0d", stalls[2]));
+
+  // bin_ready toggling every cycle from a full FIFO to the frame's end
+  sink.expect_frame(SHORT_A);
+  play(plan(SHORT_A, 8));
+  wait_source_empty();
+  stall_after(40);
+  wait_cycles(100);
+  gaps = 0;
+  gap_beats = 512 - sink.beat;
+  sink.ready_mode = READY_TOGGLE;
+  wait_frames(3);
+  if (gaps != 0 || gap_beats != 0)
+    fail($sformatf("%0d cycles with bin_ready high and no beat while bin_ready toggled", gaps));
+  gap_beats = 0;
+  sink.ready_mode = READY_HIGH;
+
+  // The frame's last 17 beats held together: single beats out after a stall until 495 have
+  // moved. FRAME_COUNT and FRAME_DONE must wait for beat 511, which the sink checks for bin_last.
+  write_reg(IRQ_STATUS, 32'h1);
+  sink.expect_frame(SHORT_A);
+  play(plan(SHORT_A, 8));
+  wait_source_empty();
+  stall_after(480);
+  wait_cycles(100);
+  while (sink.beat < 512 - FIFO_BEATS)
+    release_one();
+  wait_cycles(100);
+  if (sink.beat != 512 - FIFO_BEATS)
+    fail($sformatf("last beats: %0d beats moved, expected %0d", sink.beat, 512 - FIFO_BEATS));
+  check_reg(FRAME_COUNT, 3);
+  check_reg(IRQ_STATUS, 0);
+  release_stall("last beats");
+  check_reg(FRAME_COUNT, 4);
+  check_reg(IRQ_STATUS, 1);
+  check_reg(ERROR_CAUSE, 0);
+endtask
+
+// A core reset, or both resets, at the minimum length from the next edge. The reset reaches the
+// registers at the third edge, and once cnt_ready is low a count beat is put on the port.
+task automatic core_reset_with_beat(input bit cfg);
+  fork
+    reset_pins(1, cfg, 8);
+  join_none
+  wait_cycles(3);
+  settle();
+  expect_no_bins = 1;
+  wait_cycles(2);
+  sink.cancel();
+  source.push({$urandom, $urandom}, 0, 0);
+  wait (core_rst_n && cfg_rst_n);
+endtask
+
+// The count beat must move in the first cycle that cnt_ready is high, and a twiddle write offered
+// at the first cfg edge after it must be answered OKAY.
+task automatic after_core_reset(input string where, input bit cfg, input int entry);
+  logic [31:0] value;
+  logic [1:0] response;
+  bit answered;
+
+  wait (core_rst_n && cfg_rst_n);
+  wait_core_ready();
+  if (!cfg_clk)
+    @(posedge core_clk);
+  value = $urandom;
+  axi.write(TWIDDLE + 12'(4 * entry), value, 4'hF, 1, response, answered);
+  if (!answered || response != OKAY)
+    fail($sformatf("%s: twiddle write in the first cycle after the reset answered %0d (answered %0b)",
+                   where, response, answered));
+  else
+    twiddle_shadow[entry] = value;
+  check_reg(TWIDDLE + 12'(4 * entry), twiddle_shadow[entry]);
+  if (source.pending() != 0 || source.last_accept_cycle != cnt_ready_rise_cycle)
+    fail($sformatf("%s: the waiting count beat moved at cycle %0d, cnt_ready rose at %0d (%0d left)",
+                   where, source.last_accept_cycle, cnt_ready_rise_cycle, source.pending()));
+  check_reg(DISCARD_COUNT, 1);
+  check_reg(FRAME_COUNT, 0);
+  check_reg(STATUS, 0);
+  check_reg(SWEEP_STEPS, cfg ? 256 : 16);
+endtask
+
+// A frame checked whole after a reset, stalled from before the drift pass. Lost or extra credits
+// show here as a gap after bin_ready rises or as a beat that differs from the model.
+task automatic frame_after_reset(input string where);
+  configure(SHORT_A);
+  arm();
+  expect_no_bins = 0;
+  sink.ready_mode = READY_LOW;
+  sink.expect_frame(SHORT_A);
+  play(plan(SHORT_A, 8));
+  wait_source_empty();
+  wait_first_bin($sformatf("frame after %s", where));
+  wait_cycles(100);
+  release_stall($sformatf("frame after %s", where));
+endtask
+
+// a frame stopped with bin_ready low after output beat 150, the FIFO full
+task automatic fill_for_reset();
+  sink.ready_mode = READY_HIGH;
+  sink.expect_frame(SHORT_A);
+  play(plan(SHORT_A, 8));
+  wait_source_empty();
+  stall_after(150);
+  wait_cycles(100);
+endtask
+
+// A core reset timed against the write of beat 16, the 17th, into the FIFO's last store entry.
+// With bin_ready low from before the drift pass, beat 0 goes to the head at edge H, where
+// bin_valid rises. The drift pass issues every cycle, the 17 credits let it issue beats 0 to 16
+// without a wait, and every beat reaches the FIFO 15 cycles after its last issue. Beat k is
+// therefore written at edge H + k x 4 / LANES (a beat takes two issues at two lanes), and beat
+// 16 at W = H + 64 / LANES. The pin falls 'offset' edges after edge W - 3, since the two
+// synchronizer stages put the registers in reset at the third edge after the pin falls. The
+// sweep takes offsets -2 to 2, which keeps W inside the window even if the drift pass were to
+// slip by two cycles.
+task automatic reset_at_last_entry(input int offset);
+  int unsigned head_edge;
+  int unsigned last_write;
+  string where;
+
+  where = $sformatf("a core reset %0d edges from the 17th beat's write", offset);
+  configure(SHORT_A);
+  arm();
+  sink.ready_mode = READY_LOW;
+  sink.expect_frame(SHORT_A);
+  play(plan(SHORT_A, 8));
+  wait_source_empty();
+  wait_first_bin(where);
+  head_edge = cycle;
+  last_write = head_edge + 64 / LANES;
+  wait_until_cycle(last_write - 3 + offset);
+  core_reset_with_beat(0);
+  $display("%s: bin_valid rose at edge %0d, the reset reached the registers at edge %0d",
+           where, head_edge, last_write + offset);
+  if (sink.beat != 0)
+    fail($sformatf("%s: %0d beats moved with bin_ready low", where, sink.beat));
+  after_core_reset(where, 0, 220 + offset);
+  frame_after_reset(where);
+endtask
+
+// Resets at the minimum length with the output FIFO full or draining, each followed by an access
+// in the first cycle after it and a frame checked whole.
+task automatic run_fifo_resets();
+  logic [31:0] value;
+  logic [1:0] response;
+  bit answered;
+
+  watchdog = 200000;
+  load_tables();
+  write_reg(IRQ_ENABLE, 32'h1);
+  configure(SHORT_A);
+  arm();
+
+  // core reset alone while bin_ready toggles after a stall
+  fill_for_reset();
+  sink.ready_mode = READY_TOGGLE;
+  wait_cycles(8);
+  core_reset_with_beat(0);
+  after_core_reset("a core reset in mid-drain", 0, 200);
+  frame_after_reset("a core reset in mid-drain");
+
+  // core reset around the write of the 17th beat
+  for (int offset = -2; offset <= 2; offset++)
+    reset_at_last_entry(offset);
+
+  // Cfg reset alone as the full FIFO drains. The frame finishes with its own configuration and
+  // a beat moves in every cycle through the reset.
+  configure(SHORT_A);
+  arm();
+  fill_for_reset();
+  gaps = 0;
+  gap_beats = back_to_back(512 - sink.beat);
+  sink.ready_mode = READY_HIGH;
+  wait_cycles(4);
+  reset_pins(0, 1, 8);
+  if (!cfg_clk)
+    @(posedge core_clk);
+  value = $urandom;
+  axi.write(TWIDDLE + 4 * 210, value, 4'hF, 1, response, answered);
+  if (!answered || response != OKAY)
+    fail($sformatf("twiddle write in the first cycle after a cfg reset answered %0d (answered %0b)", response, answered));
+  else
+    twiddle_shadow[210] = value;
+  wait_frames(sink.frames_done + 1);
+  if (gaps != 0 || gap_beats != 0)
+    fail($sformatf("%0d cycles without a beat while the FIFO drained through a cfg reset", gaps));
+  gap_beats = 0;
+  if (irq)
+    fail("irq high after a cfg reset cleared IRQ_ENABLE");
+  check_reg(TWIDDLE + 4 * 210, twiddle_shadow[210]);
+  check_reg(SWEEP_STEPS, 256);
+  check_reg(FRAME_SWEEPS, 1);
+  check_reg(RESCALE_PAGE, 0);
+  check_reg(IRQ_ENABLE, 0);
+  check_reg(STATUS, 0);
+  check_reg(FRAME_COUNT, 2);
+  frame_after_reset("a cfg reset in mid-drain");
+
+  // both resets together as the full FIFO drains
+  fill_for_reset();
+  sink.ready_mode = READY_HIGH;
+  wait_cycles(4);
+  core_reset_with_beat(1);
+  after_core_reset("both resets in mid-drain", 1, 201);
+  frame_after_reset("both resets in mid-drain");
+  check_reg(FRAME_COUNT, 1);
+  check_reg(ERROR_CAUSE, 0);
+endtask
+
+// Starts that wait for the banks
+
+// bin_ready low for 'length' edges from output beat 'beat' of the frame now leaving
+task automatic stall_bins(input int beat, input int length);
+  stall_after(beat);
+  wait_cycles(length);
+  settle();
+  sink.ready_mode = READY_HIGH;
+endtask
+
+// one line for a lost frame or a disarmed block
+task automatic check_frame_kept(input string where, output bit kept);
+  logic [31:0] status;
+  logic [31:0] cause;
+  logic [31:0] interrupts;
+  logic [31:0] discarded;
+  read_reg(STATUS, status);
+  read_reg(ERROR_CAUSE, cause);
+  read_reg(IRQ_STATUS, interrupts);
+  read_reg(DISCARD_COUNT, discarded);
+  kept = status[0] && cause == 0 && !interrupts[1] && discarded == 0;
+  if (!kept)
+    fail($sformatf("%s: ERROR_CAUSE 0x%0x, IRQ_STATUS.ERROR %0b, DISCARD_COUNT %0d, STATUS 0x%02x",
+                   where, cause, interrupts[1], discarded, status));
+endtask
+
+// Host stalls in the drift pass hold the next frame's latched start past some of its own step
+// strobes, while the histogrammer holds its beats. The pulser keeps its 12-cycle steps, so the
+// frame must count the strobes of the wait as its steps and take every held beat.
+task automatic run_start_wait();
+  int strobes_in_wait[4] = '{0, 2, 25, 0};
+  int unsigned last_beat[4];
+  int period = 12;
+  int gap;
+  int stall;
+  int unsigned next_strobe;
+  int unsigned planned_start = 0;
+  int unsigned frame_cycles;
+  string where;
+  bit kept;
+
+  // A two-lane frame takes longer than the 45 us gap, so the frames there are spaced by twice the gap.
+  gap = GAP_CYCLES * 4 / LANES;
+
+  watchdog = 40000;
+  load_tables();
+  configure(WORK_C);
+  arm();
+  next_strobe = cycle + 8;
+
+  foreach (strobes_in_wait[i]) begin
+    int planned;
+    planned = strobes_in_wait[i];
+    where = $sformatf("frame %0d", i + 1);
+
+    // frame start
+    wait_until_cycle(next_strobe);
+    sink.expect_frame(WORK_C);
+    watch_next_start();
+    play_in_background(plan(WORK_C, period));
+    if (planned > 0)
+      check_reg(STATUS, ARMED | START_PENDING, ARMED | START_PENDING | ACCUMULATING);
+
+    // previous frame out
+    if (i > 0) begin
+      wait_frames(i);
+      if (planned == 0) begin
+        frame_cycles = sink.last_cycle - last_beat[i - 1];
+        $display("frame %0d: %0d cycles from the last count beat to the last output beat", i, frame_cycles);
+        if (frame_cycles > FRAME_CYCLES)
+          fail($sformatf("frame %0d took %0d cycles, planned %0d", i, frame_cycles, FRAME_CYCLES));
+      end
+    end
+
+    // the wait at the ports
+    wait_source_empty();
+    last_beat[i] = source.frame_last_cycle;
+    if (planned > 0) begin
+      $display("%s, cycles from the last beat of frame %0d: gate_sweep_start %0d, start planned at %0d, cnt_ready low for %0d edges to %0d with %0d gate_step strobes, first beat %0d",
+               where, i, start_strobe_cycle - last_beat[i - 1], planned_start - last_beat[i - 1], start_low_edges,
+               start_ready_cycle - 1 - last_beat[i - 1], start_wait_steps, start_beat_cycle - last_beat[i - 1]);
+      if (start_wait_steps == 0 || start_wait_steps + 1 < planned)
+        fail($sformatf("%s: %0d gate_step strobes fell into the wait, planned %0d", where, start_wait_steps, planned));
+      if (start_held_edges == 0)
+        fail($sformatf("%s: no count beat held on the port during the wait", where));
+      if (start_beat_cycle != start_ready_cycle)
+        fail($sformatf("%s: cnt_ready rose at cycle %0d, the first beat moved at %0d",
+                       where, start_ready_cycle, start_beat_cycle));
+    end else if (start_ready_cycle > start_strobe_cycle + 2) begin
+      // cnt_ready may be low in the start cycle, the one after the strobe
+      fail($sformatf("%s: cnt_ready low for %0d edges after a start with the banks free", where, start_low_edges));
+    end
+    check_frame_kept(where, kept);
+    if (!kept)
+      return;
+
+    // The banks are free FRAME_CYCLES - 15 cycles after the last beat, one cycle later for each
+    // stall cycle. At two lanes the drift pass has credits to spare and goes on through the first
+    // 16 cycles of a stall (measured here). The next start is put halfway between two of its
+    // step strobes, because a gate_step in the start cycle itself would be ignored.
+    next_strobe = instrument_end_cycle + gap;
+    if (i + 1 < 4 && strobes_in_wait[i + 1] > 0) begin
+      planned_start = next_strobe + 1 + strobes_in_wait[i + 1] * period + period / 2;
+      stall = planned_start - (last_beat[i] + FRAME_CYCLES - 15) + (LANES == 4 ? 0 : 16);
+      $display("%s: bin_ready low for %0d cycles from output beat 64", where, stall);
+      stall_bins(64, stall);
+    end
+  end
+
+  // last frame, started at once
+  wait_frames(4);
+  frame_cycles = sink.last_cycle - last_beat[3];
+  $display("frame 4: %0d cycles from the last count beat to the last output beat", frame_cycles);
+  if (frame_cycles > FRAME_CYCLES)
+    fail($sformatf("frame 4 took %0d cycles, planned %0d", frame_cycles, FRAME_CYCLES));
+  check_reg(FRAME_COUNT, 4);
+  check_frame_kept("after frame 4", kept);
+endtask
--- a/tb/ftdmx_tb_sink.sv
+++ b/tb/ftdmx_tb_sink.sv
@@ -19,6 +19,7 @@
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW = 2;
+  localparam int READY_TOGGLE = 3;
 
   logic [127:0] expected [FRAMES * BEATS];
 
@@ -109,6 +110,7 @@
     case (ready_mode)
       READY_HIGH: bin_ready <= 1'b1;
       READY_LOW: bin_ready <= 1'b0;
+      READY_TOGGLE: bin_ready <= !bin_ready;
       default: bin_ready <= $urandom_range(99) < ready_percent;
     endcase
   end
