// Frame sequencer. It arms on START, starts a frame at the gate sweep strobe, counts the
// count beats and checks every strobe against that count. After the last beat it walks the
// frame banks through the eight FFT stages and then the drift pass, with the lanes on
// butterflies or channels that fall in different banks. Requests leave from registers, and
// a short delay line brings the lane controls and tags to the lanes with the read data.
module ftdmx_seq #(
  parameter int LANES = 4,
  parameter int TAG_WIDTH = 30
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // count stream and gate strobes
  input  logic                       cnt_valid,
  output logic                       cnt_ready,
  input  logic                       gate_sweep_start,
  input  logic                       gate_step,

  // register interface
  input  logic [8:0]                 sweep_steps,
  input  logic [15:0]                frame_sweeps,
  input  logic                       rescale_page,
  input  logic                       cfg_in_reset,
  input  logic                       start,
  input  logic                       twiddle_pending,
  output logic                       status_armed,
  output logic                       status_start_pending,
  output logic                       status_accumulating,
  output logic                       status_transform,
  output logic                       status_drift,
  output logic [2:0]                 error_cause,
  output logic [15:0]                frame_count,
  output logic [15:0]                discard_count,
  output logic                       frame_done,
  output logic                       error_event,
  output logic                       twiddle_busy,
  output logic                       rescale_busy,
  output logic                       rescale_page_active,

  // accumulator
  output logic                       beat_take,
  output logic [7:0]                 beat_step,
  output logic [1:0]                 beat_group,
  output logic                       beat_first_sweep,
  output logic                       beat_last_sweep,
  output logic                       clear_or,
  input  logic                       accum_busy,
  input  logic [16*5-1:0]            exponent0,

  // bank and table reads
  output logic [7:0]                 bank_rd_en,
  output logic [8*9-1:0]             bank_rd_row,
  output logic [LANES-1:0]           twiddle_rd_en,
  output logic [LANES*8-1:0]         twiddle_rd_addr,
  output logic                       rescale_rd_en,
  output logic [7:0]                 rescale_rd_addr,
  input  logic [6:0]                 rescale_k,
  input  logic [15:0]                rescale_fraction,

  // lane inputs in the data cycle
  output logic [2*LANES*3-1:0]       operand_select,
  output logic [LANES-1:0]           lane_valid,
  output logic                       lane_square,
  output logic                       lane_first,
  output logic [4:0]                 lane_shift,
  output logic [LANES-1:0]           lane_zero_a,
  output logic [LANES-1:0]           lane_zero_b,
  output logic [LANES*TAG_WIDTH-1:0] lane_tag,

  // transform results, from lane 0's result register
  input  logic                       range_valid,
  input  logic [3:0]                 range_channel,
  input  logic                       range_last,
  input  logic [2*LANES-1:0]         range_bits,

  // output stream
  input  logic                       beat_pop,
  input  logic                       frame_sent
);

  localparam int OPERANDS = 2 * LANES;
  localparam int CREDITS = 16;
  localparam int QUEUE_DEPTH = 4;

  // tag fields, decoded by the top in the same layout
  localparam int TAG_ROW_A = 0;
  localparam int TAG_BANK_A = 9;
  localparam int TAG_ROW_B = 12;
  localparam int TAG_BANK_B = 21;
  localparam int TAG_CHANNEL = 24;
  localparam int TAG_FRACTION = 0;
  localparam int TAG_EXPONENT = 16;
  localparam int TAG_LAST = 28;
  localparam int TAG_DRIFT = 29;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ACCUMULATE,
    PHASE_DRAIN,
    PHASE_TRANSFORM_WAIT,
    PHASE_TRANSFORM,
    PHASE_WRITE_WAIT,
    PHASE_DRIFT
  } phase_t;

  // bank map

  function automatic logic [1:0] address_hash(input logic [6:0] address);
    logic [1:0] hash;
    hash[0] = address[0] ^ address[2] ^ address[3] ^ address[5] ^ address[6];
    hash[1] = address[1] ^ address[2] ^ address[4] ^ address[5];
    return hash;
  endfunction

  function automatic logic [2:0] bank_of(input logic [1:0] channel_low, input logic [7:0] address);
    return {address[7], channel_low ^ address_hash(address[6:0])};
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    return reversed;
  endfunction

  // butterfly addresses of a stage

  function automatic logic [7:0] pair_mask(input logic [2:0] stage);
    return 8'h80 >> stage;
  endfunction

  // Lane address bits from the bank map: the first separates lanes 0 and 1, the second
  // lanes 0 and 2. Together with the paired bit they reach all eight banks.
  function automatic logic [7:0] first_lane_mask(input logic [2:0] stage);
    if (stage == 3'd1 || stage == 3'd4 || stage == 3'd7) begin
      return 8'h02;
    end
    return 8'h01;
  endfunction

  function automatic logic [7:0] second_lane_mask(input logic [2:0] stage);
    if (stage == 3'd0) begin
      return 8'h02;
    end
    return 8'h80;
  endfunction

  function automatic logic [7:0] fixed_mask(input logic [2:0] stage);
    logic [7:0] mask;
    mask = pair_mask(stage) | first_lane_mask(stage);
    if (LANES == 4) begin
      mask = mask | second_lane_mask(stage);
    end
    return mask;
  endfunction

  // Operand 2l is lane l's a, 2l + 1 its b. In the drift pass the address is bitrev8(k)
  // for a and bitrev8(k + 1) for b, and the lanes sit on consecutive channels.
  function automatic logic [7:0] operand_address(
    input logic       drift,
    input logic [2:0] stage,
    input logic [7:0] base,
    input logic [7:0] second,
    input int         operand
  );
    logic [7:0] address;
    address = base;
    if ((operand / 2) % 2 == 1) begin
      address = address | first_lane_mask(stage);
    end
    if (operand / 4 == 1) begin
      address = address | second_lane_mask(stage);
    end
    if (operand % 2 == 1) begin
      address = address | pair_mask(stage);
    end
    if (drift) begin
      address = (operand % 2 == 1) ? second : base;
    end
    return address;
  endfunction

  function automatic logic [3:0] operand_channel(
    input logic       drift,
    input logic [3:0] channel,
    input int         operand
  );
    if (drift) begin
      return channel | 4'(operand / 2);
    end
    return channel;
  endfunction

  function automatic logic [1:0] range_shift(input logic [1:0] range);
    if (range[1]) begin
      return 2'd2;
    end
    if (range[0]) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // Frame state

  phase_t      phase;
  phase_t      phase_next;
  logic        armed;
  logic        pending;
  logic        banks_free;
  logic        start_waiting;
  logic        start_frame;
  logic        accumulating;

  assign accumulating = phase == PHASE_ACCUMULATE;
  assign start_frame = pending & banks_free & ~cfg_in_reset;

  // Frame configuration

  logic        config_clk;
  logic [8:0]  steps;
  logic [7:0]  steps_last;
  logic [7:0]  steps_before_last;
  logic [15:0] sweeps;
  logic        page;

  ftdmx_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start_frame | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      steps <= 9'd256;
      steps_last <= 8'd255;
      steps_before_last <= 8'd254;
      sweeps <= 16'd1;
      page <= 1'b0;
    end else begin
      steps <= sweep_steps;
      steps_last <= 8'(sweep_steps - 9'd1);
      steps_before_last <= 8'(sweep_steps - 9'd2);
      sweeps <= frame_sweeps;
      page <= rescale_page;
    end
  end

  assign rescale_page_active = page;

  // Beat counter
  //
  // Sweeps count from 1, so the last one compares with FRAME_SWEEPS itself.

  logic [1:0]  group_count;
  logic [7:0]  step_count;
  logic [15:0] sweep_count;
  logic        last_beat;
  logic        accepted;

  assign beat_group = group_count;
  assign beat_step = step_count;
  assign beat_first_sweep = sweep_count == 16'd1;
  assign beat_last_sweep = sweep_count == sweeps;
  assign last_beat = beat_last_sweep & (step_count == steps_last) & (group_count == 2'd3);

  // A start latched during accumulation holds no beats back, since its frame still needs them.
  assign cnt_ready = ~rst & ~start_waiting;
  assign accepted = cnt_valid & cnt_ready;

  // Strobe checks
  //
  // lag is 4 x (last step started) minus the frame beats taken. A strobe that starts
  // step m is on time when lag, counted before the strobe's cycle, lies in -4..0. It is
  // clamped at -5 and 8, since any value outside the window already means an error.

  logic [7:0]        strobe_step;
  logic [15:0]       strobe_sweep;
  logic              all_started;
  logic signed [4:0] lag;
  logic signed [4:0] lag_sum;
  logic signed [4:0] lag_next;
  logic              next_is_sweep;
  logic              next_is_final;
  logic              lag_in_window;
  logic              lag_positive;
  logic              sweep_strobe;
  logic              step_strobe;
  logic              counted_strobe;
  logic              late_strobe;
  logic              order_error;
  logic              strobe_time_error;
  logic              time_error;
  logic              double_error;
  logic              last_beat_error;
  logic              start_latch;
  logic              strobe_error;
  logic              strobe_abort;
  logic              error_now;
  logic              pending_next;
  logic              abort;
  logic              frame_end;
  logic              discard;

  assign sweep_strobe = gate_sweep_start;
  assign step_strobe = gate_step & ~gate_sweep_start;

  assign next_is_sweep = strobe_step == steps_last;
  assign next_is_final = (strobe_sweep == sweeps) & (strobe_step == steps_before_last);
  assign lag_in_window = (lag <= 5'sd0) & (lag >= -5'sd4);
  assign lag_positive = lag > 5'sd0;

  assign counted_strobe = accumulating & ~all_started & (sweep_strobe | step_strobe);
  assign late_strobe = accumulating & all_started;

  assign order_error = armed & ((counted_strobe & (sweep_strobe ^ next_is_sweep)) | (late_strobe & step_strobe));
  assign strobe_time_error = armed & ((counted_strobe & ~lag_in_window) | (late_strobe & sweep_strobe & lag_positive));
  assign start_latch = armed & sweep_strobe & (~accumulating | all_started);
  assign double_error = start_latch & pending;
  assign strobe_error = order_error | strobe_time_error | double_error;
  assign strobe_abort = accumulating & strobe_error;

  // A beat in the cycle of an aborting strobe counts as after it and is discarded. It still
  // enters the accumulator, so that the late strobe stays off the beat counters. The drain
  // waits for it, and nothing of the aborted frame is read.
  assign beat_take = accepted & accumulating;
  assign discard = accepted & ~(accumulating & ~strobe_abort);
  assign last_beat_error = armed & beat_take & last_beat & ~all_started;
  assign time_error = strobe_time_error | last_beat_error;
  assign error_now = strobe_error | last_beat_error;
  assign abort = strobe_abort | last_beat_error;
  assign frame_end = beat_take & last_beat & ~last_beat_error;

  always_comb begin
    lag_sum = lag;
    if (counted_strobe) begin
      lag_sum = lag_sum + 5'sd4;
    end
    if (beat_take) begin
      lag_sum = lag_sum - 5'sd1;
    end
    lag_next = lag_sum;
    if (lag_sum < -5'sd5) begin
      lag_next = -5'sd5;
    end
    if (lag_sum > 5'sd8) begin
      lag_next = 5'sd8;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_count <= 2'd0;
      step_count <= 8'd0;
      sweep_count <= 16'd1;
      strobe_step <= 8'd0;
      strobe_sweep <= 16'd1;
      all_started <= 1'b0;
      lag <= 5'sd0;
    end else if (start_frame) begin
      group_count <= 2'd0;
      step_count <= 8'd0;
      sweep_count <= 16'd1;
      strobe_step <= 8'd0;
      strobe_sweep <= 16'd1;
      all_started <= 1'b0;
      lag <= 5'sd0;
    end else begin
      if (beat_take) begin
        group_count <= group_count + 2'd1;
        if (group_count == 2'd3) begin
          if (step_count == steps_last) begin
            step_count <= 8'd0;
            sweep_count <= sweep_count + 16'd1;
          end else begin
            step_count <= step_count + 8'd1;
          end
        end
      end

      if (counted_strobe) begin
        if (next_is_sweep) begin
          strobe_step <= 8'd0;
          strobe_sweep <= strobe_sweep + 16'd1;
        end else begin
          strobe_step <= strobe_step + 8'd1;
        end
        if (next_is_final) begin
          all_started <= 1'b1;
        end
      end

      if (accumulating) begin
        lag <= lag_next;
      end
    end
  end

  // Arming, pending start, errors

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      pending <= 1'b0;
      error_cause <= 3'd0;
      error_event <= 1'b0;
      discard_count <= 16'd0;
    end else begin
      armed <= ~cfg_in_reset & ~error_now & (armed | start);
      pending <= pending_next;
      error_event <= error_now;

      if (start) begin
        error_cause <= {double_error, time_error, order_error};
      end else begin
        error_cause <= error_cause | {double_error, time_error, order_error};
      end

      if (start) begin
        discard_count <= {15'd0, discard};
      end else if (discard && discard_count != 16'hFFFF) begin
        discard_count <= discard_count + 16'd1;
      end
    end
  end

  assign pending_next = armed & ~cfg_in_reset & ~error_now & ((pending & ~start_frame) | start_latch);
  assign clear_or = start_frame;

  // Phase

  logic transform_go;
  logic issue_fft;
  logic fft_last;
  logic drift_mode;
  logic drift_open;
  logic issue_drift;
  logic drift_last;
  logic results_done;

  // The first butterflies issue in the cycle that the accumulator is seen idle: its last
  // write was presented a cycle earlier, and our requests leave a cycle later.
  assign transform_go = (phase == PHASE_TRANSFORM_WAIT) & ~accum_busy & ~twiddle_pending;
  assign issue_fft = (phase == PHASE_TRANSFORM) | transform_go;

  // The drift pass opens once the last butterfly's result has reached the bank write
  // registers, so its reads reach the macros after the writes.
  assign drift_open = drift_mode & ((phase == PHASE_DRIFT) | results_done);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (start_frame) begin
          phase_next = PHASE_ACCUMULATE;
        end
      end
      PHASE_ACCUMULATE: begin
        if (abort) begin
          phase_next = PHASE_DRAIN;
        end else if (frame_end) begin
          phase_next = PHASE_TRANSFORM_WAIT;
        end
      end
      PHASE_DRAIN: begin
        if (!accum_busy) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_TRANSFORM_WAIT: begin
        if (transform_go) begin
          phase_next = PHASE_TRANSFORM;
        end
      end
      PHASE_TRANSFORM: begin
        if (fft_last) begin
          phase_next = PHASE_WRITE_WAIT;
        end
      end
      PHASE_WRITE_WAIT: begin
        if (results_done) begin
          phase_next = PHASE_DRIFT;
        end
      end
      PHASE_DRIFT: begin
        if (drift_last) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      banks_free <= 1'b1;
      start_waiting <= 1'b0;
      drift_mode <= 1'b0;
      status_accumulating <= 1'b0;
      status_drift <= 1'b0;
      twiddle_busy <= 1'b0;
    end else begin
      phase <= phase_next;
      banks_free <= phase_next == PHASE_IDLE;
      start_waiting <= pending_next && phase_next != PHASE_IDLE && phase_next != PHASE_ACCUMULATE;
      drift_mode <= phase_next == PHASE_WRITE_WAIT || phase_next == PHASE_DRIFT;
      status_accumulating <= phase_next == PHASE_ACCUMULATE;
      status_drift <= (phase_next == PHASE_WRITE_WAIT || phase_next == PHASE_DRIFT) && !issue_fft;
      twiddle_busy <= issue_fft;
    end
  end

  assign status_armed = armed;
  assign status_start_pending = pending;
  assign status_transform = twiddle_busy;

  // Transform counters
  //
  // base holds the first lane's i0 with the paired and lane bits at zero. The increment
  // runs over the other bits only, by forcing the fixed bits to one.

  logic [2:0] fft_stage;
  logic [3:0] fft_channel;
  logic [7:0] fft_base;
  logic [7:0] base_filled;
  logic       channel_end;
  logic       channel_begin;

  assign base_filled = fft_base | fixed_mask(fft_stage);
  assign channel_end = base_filled == 8'hFF;
  assign channel_begin = fft_base == 8'd0;
  assign fft_last = issue_fft & channel_end & (fft_channel == 4'd15) & (fft_stage == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_stage <= 3'd0;
      fft_channel <= 4'd0;
      fft_base <= 8'd0;
    end else if (start_frame) begin
      fft_stage <= 3'd0;
      fft_channel <= 4'd0;
      fft_base <= 8'd0;
    end else if (issue_fft) begin
      if (channel_end) begin
        fft_base <= 8'd0;
        fft_channel <= fft_channel + 4'd1;
        if (fft_channel == 4'd15) begin
          fft_stage <= fft_stage + 3'd1;
        end
      end else begin
        fft_base <= (base_filled + 8'd1) & ~fixed_mask(fft_stage);
      end
    end
  end

  // Datapath clock, on from the transform wait to the end of the drift pass

  logic       pipe_clk;
  logic [2:0] delay_valid;
  logic       pipe_enable;
  logic       range_returned;

  assign pipe_enable = (phase == PHASE_TRANSFORM_WAIT) | (phase == PHASE_TRANSFORM) | (phase == PHASE_WRITE_WAIT)
                     | (phase == PHASE_DRIFT) | (|delay_valid) | range_returned;

  ftdmx_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Block exponents
  //
  // A channel's range collects the out_range of its results in the current stage. At the
  // channel's first butterfly of the next stage the range becomes the shift and is cleared.
  // Results of one channel and stage arrive long before that channel's next stage begins.

  logic [1:0] channel_range [16];
  logic [5:0] exponent [16];
  logic [1:0] channel_shift;
  logic [1:0] next_shift;
  logic [4:0] issue_shift;
  logic [3:0] returned_channel;
  logic [1:0] returned_range;
  logic       returned_last;
  logic [1:0] lane_range;

  always_comb begin
    lane_range = 2'd0;
    for (int l = 0; l < LANES; l++) begin
      lane_range = lane_range | range_bits[2 * l +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range_returned <= 1'b0;
      returned_last <= 1'b0;
    end else begin
      range_returned <= range_valid;
      returned_last <= range_valid & range_last;
    end
  end

  always_ff @(posedge pipe_clk) begin
    returned_channel <= range_channel;
    returned_range <= lane_range;
  end

  assign results_done = returned_last;
  assign next_shift = range_shift(channel_range[fft_channel]);

  always_comb begin
    if (fft_stage == 3'd0) begin
      issue_shift = exponent0[5 * fft_channel +: 5];
    end else if (channel_begin) begin
      issue_shift = {3'd0, next_shift};
    end else begin
      issue_shift = {3'd0, channel_shift};
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (issue_fft && channel_begin) begin
      channel_range[fft_channel] <= 2'd0;
      channel_shift <= next_shift;
      if (fft_stage == 3'd0) begin
        exponent[fft_channel] <= {1'b0, exponent0[5 * fft_channel +: 5]};
      end else begin
        exponent[fft_channel] <= exponent[fft_channel] + {4'd0, next_shift};
      end
    end
    if (range_returned) begin
      channel_range[returned_channel] <= channel_range[returned_channel] | returned_range;
    end
  end

  // Rescale prefetch
  //
  // Entries are read from the transform on into a small queue, already turned into the
  // two spectrum addresses and their bank hashes, so that neither the table latency nor
  // the hash lies in the drift pass's issue path.

  logic        fetch_phase;
  logic        fetch_go;
  logic [7:0]  fetch_count;
  logic [2:0]  fetch_reserved;
  logic [2:0]  fetch_delay;
  logic        fetch_return;
  logic        queue_pop;
  logic [2:0]  queue_count;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [7:0]  queue_first [QUEUE_DEPTH];
  logic [7:0]  queue_second [QUEUE_DEPTH];
  logic [1:0]  queue_first_hash [QUEUE_DEPTH];
  logic [1:0]  queue_second_hash [QUEUE_DEPTH];
  logic [7:0]  entry_first;
  logic [7:0]  entry_second;
  logic [15:0] queue_fraction [QUEUE_DEPTH];
  logic        head_valid;
  logic [7:0]  head_first;
  logic [7:0]  head_second;
  logic [1:0]  head_first_hash;
  logic [1:0]  head_second_hash;
  logic [15:0] head_fraction;

  assign fetch_phase = (phase == PHASE_TRANSFORM) | (phase == PHASE_WRITE_WAIT) | (phase == PHASE_DRIFT);
  assign fetch_go = fetch_phase & ~fetch_count[7] & (fetch_reserved != 3'(QUEUE_DEPTH));
  assign fetch_return = fetch_delay[2];
  assign head_valid = queue_count != 3'd0;
  assign head_first = queue_first[queue_read];
  assign head_second = queue_second[queue_read];
  assign head_first_hash = queue_first_hash[queue_read];
  assign head_second_hash = queue_second_hash[queue_read];
  assign entry_first = bit_reverse({1'b0, rescale_k});
  assign entry_second = bit_reverse({1'b0, rescale_k} + 8'd1);
  assign head_fraction = queue_fraction[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_count <= 8'd0;
      fetch_reserved <= 3'd0;
      fetch_delay <= 3'd0;
      queue_count <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      rescale_rd_en <= 1'b0;
      rescale_busy <= 1'b0;
    end else begin
      rescale_rd_en <= fetch_go;
      fetch_delay <= {fetch_delay[1:0], rescale_rd_en};

      if (start_frame) begin
        fetch_count <= 8'd0;
      end else if (fetch_go) begin
        fetch_count <= fetch_count + 8'd1;
      end

      fetch_reserved <= fetch_reserved + {2'd0, fetch_go} - {2'd0, queue_pop};
      queue_count <= queue_count + {2'd0, fetch_return} - {2'd0, queue_pop};

      if (fetch_return) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end

      // Writes to the page stay refused until the last entry has left the macro.
      if (start_frame) begin
        rescale_busy <= 1'b1;
      end else if (abort || (fetch_count[7] && !rescale_rd_en && fetch_delay[1:0] == 2'd0)) begin
        rescale_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (fetch_go) begin
      rescale_rd_addr <= {page, fetch_count[6:0]};
    end
    if (fetch_return) begin
      queue_first[queue_write] <= entry_first;
      queue_second[queue_write] <= entry_second;
      queue_first_hash[queue_write] <= address_hash(entry_first[6:0]);
      queue_second_hash[queue_write] <= address_hash(entry_second[6:0]);
      queue_fraction[queue_write] <= rescale_fraction;
    end
  end

  // Drift pass counters and output credits
  //
  // At four lanes a beat is one issue (channels 4j..4j+3). At two lanes it is two issues,
  // channels 4j and 4j+1 first. A beat takes one of the FIFO's credits.

  logic [1:0] drift_group;
  logic       drift_half;
  logic [6:0] drift_bin;
  logic       beat_end;
  logic       beat_begin;
  logic       popped;
  logic       credit_ready;
  logic [4:0] credits;
  logic [3:0] drift_channel;

  assign beat_begin = ~drift_half;
  assign beat_end = (LANES == 4) | drift_half;
  assign credit_ready = (credits != 5'd0) | popped;
  assign issue_drift = drift_open & head_valid & (~beat_begin | credit_ready);
  assign queue_pop = issue_drift & beat_end & (drift_group == 2'd3);
  assign drift_last = queue_pop & (drift_bin == 7'd127);
  assign drift_channel = {drift_group, drift_half, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      drift_group <= 2'd0;
      drift_half <= 1'b0;
      drift_bin <= 7'd0;
      popped <= 1'b0;
      credits <= 5'(CREDITS);
    end else begin
      popped <= beat_pop;
      credits <= credits - {4'd0, issue_drift & beat_begin} + {4'd0, popped};

      if (start_frame) begin
        drift_group <= 2'd0;
        drift_half <= 1'b0;
        drift_bin <= 7'd0;
      end else if (issue_drift) begin
        if (LANES == 2) begin
          drift_half <= ~drift_half;
        end
        if (beat_end) begin
          drift_group <= drift_group + 2'd1;
          if (drift_group == 2'd3) begin
            drift_bin <= drift_bin + 7'd1;
          end
        end
      end
    end
  end

  // Bank and twiddle requests
  //
  // The transform's and the drift pass's requests are formed side by side and selected by
  // the registered mode, which keeps the phase decode off the bank request path.

  logic           issue_last;
  logic [3:0]     issue_channel_base;
  logic [7:0]     issue_first;
  logic [7:0]     fft_address [OPERANDS];
  logic [2:0]     fft_bank [OPERANDS];
  logic [7:0]     fft_en;
  logic [8*9-1:0] fft_row;
  logic [3:0]     drift_operand_channel [OPERANDS];
  logic [2:0]     drift_bank [OPERANDS];
  logic [7:0]     drift_en;
  logic [8*9-1:0] drift_row;
  logic [7:0]     request_en;
  logic [8*9-1:0] request_row;

  assign issue_last = fft_last | drift_last;
  assign issue_channel_base = drift_mode ? drift_channel : fft_channel;
  assign issue_first = drift_mode ? head_first : fft_base;

  always_comb begin
    fft_en = 8'd0;
    fft_row = '0;
    drift_en = 8'd0;
    drift_row = '0;
    for (int o = 0; o < OPERANDS; o++) begin
      fft_address[o] = operand_address(1'b0, fft_stage, fft_base, 8'd0, o);
      fft_bank[o] = bank_of(fft_channel[1:0], fft_address[o]);

      // Rows are placed by a compare against each bank, not by a part-select at a variable
      // offset. Written back as Verilog, that write reads a vector at a negative base, which
      // the simulator gets wrong.
      for (int b = 0; b < 8; b++) begin
        if (fft_bank[o] == 3'(b)) begin
          fft_en[b] = 1'b1;
          fft_row[9 * b +: 9] = {fft_channel[3:2], fft_address[o][6:0]};
        end
      end

      drift_operand_channel[o] = operand_channel(1'b1, drift_channel, o);
      if (o % 2 == 0) begin
        drift_bank[o] = {head_first[7], drift_operand_channel[o][1:0] ^ head_first_hash};
      end else begin
        drift_bank[o] = {head_second[7], drift_operand_channel[o][1:0] ^ head_second_hash};
      end
      for (int b = 0; b < 8; b++) begin
        if (drift_bank[o] == 3'(b)) begin
          drift_en[b] = 1'b1;
          drift_row[9 * b +: 9] = {drift_channel[3:2], o % 2 == 0 ? head_first[6:0] : head_second[6:0]};
        end
      end
    end
  end

  always_comb begin
    if (drift_mode) begin
      request_en = drift_en & {8{issue_drift}};
      request_row = drift_row;
    end else begin
      request_en = fft_en & {8{issue_fft}};
      request_row = fft_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_rd_en <= 8'd0;
      twiddle_rd_en <= '0;
    end else begin
      bank_rd_en <= request_en;
      twiddle_rd_en <= {LANES{issue_fft}};
    end
  end

  // Twiddle index m = j << t, with j the butterfly's position in its group.
  always_ff @(posedge pipe_clk) begin
    bank_rd_row <= request_row;
    for (int l = 0; l < LANES; l++) begin
      twiddle_rd_addr[8 * l +: 8] <= {1'b0, 7'(fft_address[2 * l] << fft_stage)};
    end
  end

  // Delay line to the data cycle: requests leave in the cycle after issue and their read
  // data reach the lanes three cycles after that.

  logic        delay_drift [3];
  logic        delay_last [3];
  logic [2:0]  delay_stage [3];
  logic [3:0]  delay_channel [3];
  logic [7:0]  delay_first [3];
  logic [7:0]  delay_second [3];
  logic [4:0]  delay_shift [3];
  logic [15:0] delay_fraction [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        delay_drift[i] <= 1'b0;
        delay_last[i] <= 1'b0;
      end
    end else begin
      delay_valid <= {delay_valid[1:0], issue_fft | issue_drift};
      delay_drift[0] <= drift_mode;
      delay_last[0] <= issue_last;
      for (int i = 1; i < 3; i++) begin
        delay_drift[i] <= delay_drift[i - 1];
        delay_last[i] <= delay_last[i - 1];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    delay_stage[0] <= fft_stage;
    delay_channel[0] <= issue_channel_base;
    delay_first[0] <= issue_first;
    delay_second[0] <= head_second;
    delay_shift[0] <= issue_shift;
    delay_fraction[0] <= head_fraction;
    for (int i = 1; i < 3; i++) begin
      delay_stage[i] <= delay_stage[i - 1];
      delay_channel[i] <= delay_channel[i - 1];
      delay_first[i] <= delay_first[i - 1];
      delay_second[i] <= delay_second[i - 1];
      delay_shift[i] <= delay_shift[i - 1];
      delay_fraction[i] <= delay_fraction[i - 1];
    end
  end

  // Lane inputs

  logic                       data_valid;
  logic                       data_drift;
  logic                       data_first;
  logic [7:0]                 data_address [OPERANDS];
  logic [3:0]                 data_channel [OPERANDS];
  logic [2:0]                 data_bank [OPERANDS];
  logic [LANES-1:0]           zero_a;
  logic [LANES-1:0]           zero_b;
  logic [LANES*TAG_WIDTH-1:0] tag;

  assign data_valid = delay_valid[2];
  assign data_drift = delay_drift[2];
  assign data_first = ~data_drift & (delay_stage[2] == 3'd0);

  always_comb begin
    tag = '0;
    for (int o = 0; o < OPERANDS; o++) begin
      data_address[o] = operand_address(data_drift, delay_stage[2], delay_first[2], delay_second[2], o);
      data_channel[o] = operand_channel(data_drift, delay_channel[2], o);
      data_bank[o] = bank_of(data_channel[o][1:0], data_address[o]);
    end
    for (int l = 0; l < LANES; l++) begin
      zero_a[l] = data_first & ({1'b0, data_address[2 * l]} >= steps);
      zero_b[l] = data_first & ({1'b0, data_address[2 * l + 1]} >= steps);
      tag[TAG_WIDTH * l + TAG_LAST] = delay_last[2];
      tag[TAG_WIDTH * l + TAG_DRIFT] = data_drift;
      if (data_drift) begin
        tag[TAG_WIDTH * l + TAG_FRACTION +: 16] = delay_fraction[2];
        tag[TAG_WIDTH * l + TAG_EXPONENT +: 6] = exponent[data_channel[2 * l]];
      end else begin
        tag[TAG_WIDTH * l + TAG_ROW_A +: 9] = {data_channel[2 * l][3:2], data_address[2 * l][6:0]};
        tag[TAG_WIDTH * l + TAG_BANK_A +: 3] = data_bank[2 * l];
        tag[TAG_WIDTH * l + TAG_ROW_B +: 9] = {data_channel[2 * l + 1][3:2], data_address[2 * l + 1][6:0]};
        tag[TAG_WIDTH * l + TAG_BANK_B +: 3] = data_bank[2 * l + 1];
        tag[TAG_WIDTH * l + TAG_CHANNEL +: 4] = data_channel[2 * l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_square <= 1'b0;
      lane_first <= 1'b0;
      lane_shift <= 5'd0;
      lane_zero_a <= '0;
      lane_zero_b <= '0;
    end else begin
      lane_valid <= {LANES{data_valid}};
      lane_square <= data_drift;
      lane_first <= data_first;
      lane_shift <= data_drift ? 5'd0 : delay_shift[2];
      lane_zero_a <= zero_a;
      lane_zero_b <= zero_b;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int o = 0; o < OPERANDS; o++) begin
      operand_select[3 * o +: 3] <= data_bank[o];
    end
    lane_tag <= tag;
  end

  // Frame events

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
      frame_count <= 16'd0;
    end else begin
      frame_done <= frame_sent;
      if (frame_sent) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // Checks

  assert property (@(posedge clk) disable iff (rst) credits <= 5'(CREDITS));
  assert property (@(posedge clk) disable iff (rst) !(issue_drift && beat_begin && credits == 5'd0 && !popped));
  assert property (@(posedge clk) disable iff (rst) queue_count <= 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst) !(issue_fft && drift_mode));

endmodule
