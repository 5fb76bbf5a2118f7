// Sequencer driven against its checks (+case=stray_pop, or frame for one frame of 16 steps)

module ftdmx_assert_seq_tb;

  localparam int STEPS = 16;
  localparam int CREDITS = 16;
  localparam int TIMEOUT = 8000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [63:0] cnt_data = '0;
  logic        cnt_valid = 1'b0;
  logic        cnt_ready;
  logic        gate_sweep_start = 1'b0;
  logic        gate_step = 1'b0;
  logic        start = 1'b0;
  logic        beat_pop = 1'b0;
  logic        status_accumulating;
  logic        status_drift;
  logic [2:0]  error_cause;
  logic        stream_valid;
  logic        stream_drift;

  ftdmx_seq #(
    .LANES      (4),
    .SLOT_WIDTH (2)
  ) dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .cnt_data             (cnt_data),
    .cnt_valid            (cnt_valid),
    .cnt_ready            (cnt_ready),
    .gate_sweep_start     (gate_sweep_start),
    .gate_step            (gate_step),
    .sweep_steps          (9'(STEPS)),
    .frame_sweeps         (16'd1),
    .rescale_page         (1'b0),
    .cfg_in_reset         (1'b0),
    .start                (start),
    .twiddle_pending      (1'b0),
    .status_armed         (),
    .status_start_pending (),
    .status_accumulating  (status_accumulating),
    .status_transform     (),
    .status_drift         (status_drift),
    .error_cause          (error_cause),
    .frame_count          (),
    .discard_count        (),
    .frame_done           (),
    .error_event          (),
    .twiddle_busy         (),
    .rescale_busy         (),
    .rescale_page_active  (),
    .beat_valid           (),
    .beat_counts          (),
    .beat_step            (),
    .beat_group           (),
    .beat_first_sweep     (),
    .beat_last_sweep      (),
    .stream_valid         (stream_valid),
    .stream_drift         (stream_drift),
    .stream_last          (),
    .stream_slot          (),
    .stream_first         (),
    .stream_begin         (),
    .stream_zero_a        (),
    .stream_zero_b        (),
    .stream_address_a     (),
    .stream_address_b     (),
    .stream_fraction      (),
    .twiddle_rd_en        (),
    .twiddle_rd_addr      (),
    .rescale_rd_en        (),
    .rescale_rd_addr      (),
    .rescale_k            (7'd5),
    .rescale_fraction     (16'h8000),
    .beat_pop             (beat_pop),
    .frame_sent           (1'b0)
  );

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // drift-pass beats, one for each stream entry at four lanes
  int drift_beats = 0;

  always @(posedge clk) begin
    if (stream_valid === 1'b1 && stream_drift === 1'b1)
      drift_beats++;
  end

  // START, the sweep strobe, then four beats a step with each step's strobe after the beats before it
  task automatic accumulate();
    start = 1'b1;
    cycles(1);
    start = 1'b0;
    cycles(1);
    gate_sweep_start = 1'b1;
    cycles(1);
    gate_sweep_start = 1'b0;
    cycles(3);
    if (status_accumulating !== 1'b1)
      $error("the frame did not start");

    for (int step = 0; step < STEPS; step++) begin
      if (step > 0) begin
        gate_step = 1'b1;
        cycles(1);
        gate_step = 1'b0;
      end
      for (int group = 0; group < 4; group++) begin
        cnt_valid = 1'b1;
        cnt_data = {4{16'(4 * step + group)}};
        if (cnt_ready !== 1'b1)
          $error("cnt_ready low at step %0d", step);
        cycles(1);
      end
      cnt_valid = 1'b0;
    end
    cycles(2);
    if (status_accumulating !== 1'b0 || error_cause !== 3'd0)
      $error("the frame did not end its accumulation cleanly (error cause %b)", error_cause);
  endtask

  string name;
  int waited;

  initial begin
    if (!$value$plusargs("case=%s", name))
      $fatal(1, "no +case given");
    cycles(4);
    rst = 1'b0;
    cycles(2);

    case (name)
      // a pop with no beat out
      "stray_pop": begin
        cycles(4);
        $display("assert seq %s: bad input at %0t", name, $time);
        beat_pop = 1'b1;
        cycles(1);
        beat_pop = 1'b0;
      end

      // No beat is popped, so the drift pass stops when the credits run out. One pop then lets
      // exactly one more beat through, a cycle later.
      "frame": begin
        accumulate();
        waited = 0;
        while (drift_beats < CREDITS && waited < TIMEOUT) begin
          cycles(1);
          waited++;
        end
        if (drift_beats < CREDITS)
          $error("the drift pass sent %0d beats in %0d cycles", drift_beats, TIMEOUT);
        cycles(8);
        if (drift_beats != CREDITS)
          $error("the drift pass sent %0d beats on %0d credits", drift_beats, CREDITS);
        $display("assert seq %s: one pop at %0t with the credits used up", name, $time);
        beat_pop = 1'b1;
        cycles(1);
        beat_pop = 1'b0;
        cycles(8);
        if (drift_beats != CREDITS + 1)
          $error("one pop let %0d beats through", drift_beats - CREDITS);
      end

      default: $fatal(1, "no case named %s", name);
    endcase
    cycles(8);

    $display("assert seq %s: bench ended at %0t", name, $time);
    $finish;
  end

endmodule
