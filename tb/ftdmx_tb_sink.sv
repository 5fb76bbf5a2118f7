// Bin-stream sink of the ftdmx testbench, checking every beat against the model's frames

module ftdmx_tb_sink (
  input  logic         core_clk,
  input  int unsigned  cycle,
  input  logic         core_rst_n,

  input  logic [127:0] bin_data,
  input  logic         bin_valid,
  input  logic         bin_last,
  output logic         bin_ready
);

  localparam int BEATS = 512;

  // room for more frames than the list holds
  localparam int FRAMES = 16;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  logic [127:0] expected [FRAMES * BEATS];

  int expected_frames[$];
  int ready_mode = READY_HIGH;
  int ready_percent = 50;

  int errors = 0;
  int beat = 0;
  int frames_done = 0;
  int unsigned last_cycle = 0;
  int frame_errors = 0;

  // off until the first reset has acted, since a random start can show anything before
  bit judging = 0;

  initial begin
    bin_ready = 1'b1;
    $readmemh("tests/cases/frame_beats.hex", expected);
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL sink at cycle %0d: %s", cycle, message);
  endtask

  function automatic void expect_frame(input int frame);
    expected_frames.push_back(frame);
  endfunction

  // a frame cut off by a core reset
  function automatic void cancel();
    expected_frames.delete();
    beat = 0;
  endfunction

  // protocol state of the last edge
  logic         held = 1'b0;
  logic [127:0] held_data = '0;
  logic         held_last = 1'b0;
  int           reset_quiet = 0;

  always @(posedge core_clk) begin
    // a beat offered and not taken must stay as it was, except across a core reset
    if (!core_rst_n)
      reset_quiet <= 4;
    else if (reset_quiet > 0)
      reset_quiet <= reset_quiet - 1;
    if (held && judging && core_rst_n && reset_quiet == 0) begin
      if (!bin_valid)
        fail("bin_valid dropped before the beat moved");
      else if (bin_data != held_data || bin_last != held_last)
        fail("bin_data or bin_last changed before the beat moved");
    end
    held <= bin_valid && !bin_ready;
    held_data <= bin_data;
    held_last <= bin_last;

    if (judging && bin_valid && bin_ready) begin
      if (expected_frames.size() == 0) begin
        fail("output beat with no frame expected");
      end else begin
        int frame;
        frame = expected_frames[0];
        if (bin_data !== expected[frame * BEATS + beat]) begin
          frame_errors++;
          if (frame_errors <= 4)
            fail($sformatf("frame list entry %0d beat %0d (bin %0d, channels %0d..%0d): got %032x, model %032x",
                           frame, beat, beat / 4, 4 * (beat % 4), 4 * (beat % 4) + 3,
                           bin_data, expected[frame * BEATS + beat]));
        end
        if (bin_last !== (beat == BEATS - 1))
          fail($sformatf("bin_last is %0b on beat %0d", bin_last, beat));
        if (beat == BEATS - 1) begin
          if (frame_errors > 4)
            fail($sformatf("%0d beats of frame list entry %0d differ from the model", frame_errors, frame));
          frame_errors = 0;
          beat = 0;
          frames_done <= frames_done + 1;
          last_cycle <= cycle;
          void'(expected_frames.pop_front());
        end else begin
          beat = beat + 1;
        end
      end
    end

    case (ready_mode)
      READY_HIGH: bin_ready <= 1'b1;
      READY_LOW: bin_ready <= 1'b0;
      default: bin_ready <= $urandom_range(99) < ready_percent;
    endcase
  end

endmodule
