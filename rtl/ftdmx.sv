// Fourier-transform ion-mobility demultiplexer. The sequencer runs each frame through the
// accumulator, the butterfly lanes and the post slices over eight frame banks, the output
// stage sends the drift bins east, and the register interface sits on the AXI4-Lite slave.
// The raw-capture bus passes through in two register stages of its own.
module ftdmx #(
  parameter int LANES = 4
) (
  // count stream
  input  logic [63:0]  cnt_data,
  input  logic         cnt_valid,
  output logic         cnt_ready,

  // raw feedthrough
  input  logic [127:0] raw_in_data,
  input  logic         raw_in_valid,
  output logic [127:0] raw_out_data,
  output logic         raw_out_valid,

  // drift bins
  output logic [127:0] bin_data,
  output logic         bin_valid,
  output logic         bin_last,
  input  logic         bin_ready,

  // gate strobes
  input  logic         gate_sweep_start,
  input  logic         gate_step,

  // AXI4-Lite slave
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  // clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // LANES must be 2 or 4: any other value names a module that does not exist.
  if (!(LANES == 4 || LANES == 2)) begin : g_reject
    ftdmx_lanes_must_be_2_or_4 u_reject ();
  end

  localparam int OPERANDS = 2 * LANES;
  localparam int TAG_WIDTH = 30;

  // lane tag fields, as the sequencer builds them
  localparam int TAG_ROW_A = 0;
  localparam int TAG_BANK_A = 9;
  localparam int TAG_ROW_B = 12;
  localparam int TAG_BANK_B = 21;
  localparam int TAG_CHANNEL = 24;
  localparam int TAG_FRACTION = 0;
  localparam int TAG_EXPONENT = 16;
  localparam int TAG_LAST = 28;
  localparam int TAG_DRIFT = 29;

  // The flow stitches the scan chains after the floorplan.
  assign scan_out = 16'd0;

  // Resets

  logic core_rst;
  logic cfg_rst;

  ftdmx_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n_pin (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  ftdmx_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .reset_n_pin (cfg_rst_n),
    .test_mode   (test_mode),
    .rst         (cfg_rst)
  );

  // Raw feedthrough

  logic [127:0] raw_middle_data;
  logic         raw_middle_valid;

  ftdmx_raw_stage u_raw_first (
    .clk       (core_clk),
    .in_data   (raw_in_data),
    .in_valid  (raw_in_valid),
    .out_data  (raw_middle_data),
    .out_valid (raw_middle_valid)
  );

  ftdmx_raw_stage u_raw_second (
    .clk       (core_clk),
    .in_data   (raw_middle_data),
    .in_valid  (raw_middle_valid),
    .out_data  (raw_out_data),
    .out_valid (raw_out_valid)
  );

  // Register interface

  logic [8:0]  sweep_steps;
  logic [15:0] frame_sweeps;
  logic        rescale_page;
  logic        cfg_in_reset;
  logic        start;
  logic        status_armed;
  logic        status_start_pending;
  logic        status_accumulating;
  logic        status_transform;
  logic        status_drift;
  logic [2:0]  error_cause;
  logic [15:0] frame_count;
  logic [15:0] discard_count;
  logic        frame_done;
  logic        error_event;
  logic        twiddle_busy;
  logic        rescale_busy;
  logic        rescale_page_active;
  logic        twiddle_pending;
  logic        twiddle_en;
  logic        twiddle_we;
  logic [3:0]  twiddle_mask;
  logic [7:0]  twiddle_addr;
  logic [31:0] twiddle_wdata;
  logic [31:0] twiddle_rdata;
  logic        rescale_en;
  logic        rescale_we;
  logic [3:0]  rescale_mask;
  logic [7:0]  rescale_addr;
  logic [31:0] rescale_wdata;
  logic [31:0] rescale_rdata;

  ftdmx_csr #(
    .LANES (LANES)
  ) u_csr (
    .core_clk             (core_clk),
    .cfg_clk              (cfg_clk),
    .core_rst             (core_rst),
    .cfg_rst              (cfg_rst),
    .scan_en              (scan_en),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .irq                  (irq),
    .sweep_steps          (sweep_steps),
    .frame_sweeps         (frame_sweeps),
    .rescale_page         (rescale_page),
    .cfg_in_reset         (cfg_in_reset),
    .start                (start),
    .status_armed         (status_armed),
    .status_start_pending (status_start_pending),
    .status_accumulating  (status_accumulating),
    .status_transform     (status_transform),
    .status_drift         (status_drift),
    .error_cause          (error_cause),
    .frame_count          (frame_count),
    .discard_count        (discard_count),
    .frame_done           (frame_done),
    .error_event          (error_event),
    .twiddle_busy         (twiddle_busy),
    .rescale_busy         (rescale_busy),
    .rescale_page_active  (rescale_page_active),
    .twiddle_pending      (twiddle_pending),
    .twiddle_en           (twiddle_en),
    .twiddle_we           (twiddle_we),
    .twiddle_mask         (twiddle_mask),
    .twiddle_addr         (twiddle_addr),
    .twiddle_wdata        (twiddle_wdata),
    .twiddle_rdata        (twiddle_rdata),
    .rescale_en           (rescale_en),
    .rescale_we           (rescale_we),
    .rescale_mask         (rescale_mask),
    .rescale_addr         (rescale_addr),
    .rescale_wdata        (rescale_wdata),
    .rescale_rdata        (rescale_rdata)
  );

  // Sequencer

  logic                       beat_take;
  logic [7:0]                 beat_step;
  logic [1:0]                 beat_group;
  logic                       beat_first_sweep;
  logic                       beat_last_sweep;
  logic                       clear_or;
  logic                       accum_busy;
  logic [16*5-1:0]            exponent0;
  logic [7:0]                 seq_rd_en;
  logic [8*9-1:0]             seq_rd_row;
  logic [LANES-1:0]           lane_twiddle_en;
  logic [LANES*8-1:0]         lane_twiddle_addr;
  logic                       rescale_rd_en;
  logic [7:0]                 rescale_rd_addr;
  logic [31:0]                rescale_rd_data;
  logic [OPERANDS*3-1:0]      operand_select;
  logic [LANES-1:0]           lane_valid;
  logic                       lane_square;
  logic                       lane_first;
  logic [4:0]                 lane_shift;
  logic [LANES-1:0]           lane_zero_a;
  logic [LANES-1:0]           lane_zero_b;
  logic [LANES*TAG_WIDTH-1:0] lane_tag;
  logic [LANES-1:0]           result_valid;
  logic [TAG_WIDTH-1:0]       result_tag [LANES];
  logic [31:0]                result_a [LANES];
  logic [31:0]                result_b [LANES];
  logic [2*LANES-1:0]         result_range;
  logic                       beat_pop;
  logic                       frame_sent;

  ftdmx_seq #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_seq (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .cnt_valid            (cnt_valid),
    .cnt_ready            (cnt_ready),
    .gate_sweep_start     (gate_sweep_start),
    .gate_step            (gate_step),
    .sweep_steps          (sweep_steps),
    .frame_sweeps         (frame_sweeps),
    .rescale_page         (rescale_page),
    .cfg_in_reset         (cfg_in_reset),
    .start                (start),
    .twiddle_pending      (twiddle_pending),
    .status_armed         (status_armed),
    .status_start_pending (status_start_pending),
    .status_accumulating  (status_accumulating),
    .status_transform     (status_transform),
    .status_drift         (status_drift),
    .error_cause          (error_cause),
    .frame_count          (frame_count),
    .discard_count        (discard_count),
    .frame_done           (frame_done),
    .error_event          (error_event),
    .twiddle_busy         (twiddle_busy),
    .rescale_busy         (rescale_busy),
    .rescale_page_active  (rescale_page_active),
    .beat_take            (beat_take),
    .beat_step            (beat_step),
    .beat_group           (beat_group),
    .beat_first_sweep     (beat_first_sweep),
    .beat_last_sweep      (beat_last_sweep),
    .clear_or             (clear_or),
    .accum_busy           (accum_busy),
    .exponent0            (exponent0),
    .bank_rd_en           (seq_rd_en),
    .bank_rd_row          (seq_rd_row),
    .twiddle_rd_en        (lane_twiddle_en),
    .twiddle_rd_addr      (lane_twiddle_addr),
    .rescale_rd_en        (rescale_rd_en),
    .rescale_rd_addr      (rescale_rd_addr),
    .rescale_k            (rescale_rd_data[6:0]),
    .rescale_fraction     (rescale_rd_data[23:8]),
    .operand_select       (operand_select),
    .lane_valid           (lane_valid),
    .lane_square          (lane_square),
    .lane_first           (lane_first),
    .lane_shift           (lane_shift),
    .lane_zero_a          (lane_zero_a),
    .lane_zero_b          (lane_zero_b),
    .lane_tag             (lane_tag),
    .range_valid          (result_valid[0] & ~result_tag[0][TAG_DRIFT]),
    .range_channel        (result_tag[0][TAG_CHANNEL +: 4]),
    .range_last           (result_tag[0][TAG_LAST]),
    .range_bits           (result_range),
    .beat_pop             (beat_pop),
    .frame_sent           (frame_sent)
  );

  // Accumulator

  logic [8*32-1:0] bank_rd_data;
  logic [7:0]      acc_rd_en;
  logic [8*9-1:0]  acc_rd_row;
  logic [7:0]      acc_wr_en;
  logic [8*9-1:0]  acc_wr_row;
  logic [8*32-1:0] acc_wr_data;

  ftdmx_accum u_accum (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .beat_take        (beat_take),
    .beat_data        (cnt_data),
    .beat_step        (beat_step),
    .beat_group       (beat_group),
    .beat_first_sweep (beat_first_sweep),
    .beat_last_sweep  (beat_last_sweep),
    .clear_or         (clear_or),
    .bank_rd_data     (bank_rd_data),
    .rd_en            (acc_rd_en),
    .rd_row           (acc_rd_row),
    .wr_en            (acc_wr_en),
    .wr_row           (acc_wr_row),
    .wr_data          (acc_wr_data),
    .busy             (accum_busy),
    .exponent0        (exponent0)
  );

  // Crossbar

  logic [OPERANDS*32-1:0] operand_data;
  logic [LANES-1:0]       lane_wr_valid;
  logic [LANES*3-1:0]     lane_wr_bank_a;
  logic [LANES*9-1:0]     lane_wr_row_a;
  logic [LANES*32-1:0]    lane_wr_data_a;
  logic [LANES*3-1:0]     lane_wr_bank_b;
  logic [LANES*9-1:0]     lane_wr_row_b;
  logic [LANES*32-1:0]    lane_wr_data_b;
  logic [7:0]             bank_rd_en;
  logic [8*9-1:0]         bank_rd_row;
  logic [7:0]             bank_wr_en;
  logic [8*9-1:0]         bank_wr_row;
  logic [8*32-1:0]        bank_wr_data;

  for (genvar l = 0; l < LANES; l++) begin : g_write
    assign lane_wr_valid[l] = result_valid[l] & ~result_tag[l][TAG_DRIFT];
    assign lane_wr_bank_a[3 * l +: 3] = result_tag[l][TAG_BANK_A +: 3];
    assign lane_wr_row_a[9 * l +: 9] = result_tag[l][TAG_ROW_A +: 9];
    assign lane_wr_data_a[32 * l +: 32] = result_a[l];
    assign lane_wr_bank_b[3 * l +: 3] = result_tag[l][TAG_BANK_B +: 3];
    assign lane_wr_row_b[9 * l +: 9] = result_tag[l][TAG_ROW_B +: 9];
    assign lane_wr_data_b[32 * l +: 32] = result_b[l];
  end

  ftdmx_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (core_clk),
    .rst            (core_rst),
    .bank_rd_data   (bank_rd_data),
    .operand_valid  (lane_valid),
    .operand_select (operand_select),
    .operand_data   (operand_data),
    .seq_rd_en      (seq_rd_en),
    .seq_rd_row     (seq_rd_row),
    .acc_rd_en      (acc_rd_en),
    .acc_rd_row     (acc_rd_row),
    .bank_rd_en     (bank_rd_en),
    .bank_rd_row    (bank_rd_row),
    .lane_wr_valid  (lane_wr_valid),
    .lane_wr_bank_a (lane_wr_bank_a),
    .lane_wr_row_a  (lane_wr_row_a),
    .lane_wr_data_a (lane_wr_data_a),
    .lane_wr_bank_b (lane_wr_bank_b),
    .lane_wr_row_b  (lane_wr_row_b),
    .lane_wr_data_b (lane_wr_data_b),
    .acc_wr_en      (acc_wr_en),
    .acc_wr_row     (acc_wr_row),
    .acc_wr_data    (acc_wr_data),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_row    (bank_wr_row),
    .bank_wr_data   (bank_wr_data)
  );

  // Frame banks

  for (genvar b = 0; b < 8; b++) begin : g_bank
    ftdmx_bank u_bank (
      .clk     (core_clk),
      .rst     (core_rst),
      .scan_en (scan_en),
      .wr_en   (bank_wr_en[b]),
      .wr_row  (bank_wr_row[9 * b +: 9]),
      .wr_data (bank_wr_data[32 * b +: 32]),
      .rd_en   (bank_rd_en[b]),
      .rd_row  (bank_rd_row[9 * b +: 9]),
      .rd_data (bank_rd_data[32 * b +: 32])
    );
  end

  // Twiddle tables
  //
  // Lane l reads copy l / 2, on port 0 for even lanes and port 1 for odd ones. Port 0
  // belongs to the register interface whenever the transform does not own it. Every
  // register write goes to both copies, and register reads use copy 0.

  logic [3:0]  twiddle_lane_en;
  logic [7:0]  twiddle_lane_addr [4];
  logic [1:0]  twiddle_p0_en;
  logic [1:0]  twiddle_p0_we;
  logic [7:0]  twiddle_p0_addr [2];
  logic [31:0] twiddle_p0_rdata [2];
  logic [31:0] twiddle_p1_rdata [2];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      twiddle_lane_en[l] = 1'b0;
      twiddle_lane_addr[l] = 8'd0;
    end
    for (int l = 0; l < LANES; l++) begin
      twiddle_lane_en[l] = lane_twiddle_en[l];
      twiddle_lane_addr[l] = lane_twiddle_addr[8 * l +: 8];
    end
  end

  assign twiddle_p0_en[0] = twiddle_busy ? twiddle_lane_en[0] : twiddle_en;
  assign twiddle_p0_en[1] = twiddle_busy ? twiddle_lane_en[2] : twiddle_en & twiddle_we;
  assign twiddle_p0_we[0] = ~twiddle_busy & twiddle_we;
  assign twiddle_p0_we[1] = ~twiddle_busy & twiddle_we;
  assign twiddle_p0_addr[0] = twiddle_busy ? twiddle_lane_addr[0] : twiddle_addr;
  assign twiddle_p0_addr[1] = twiddle_busy ? twiddle_lane_addr[2] : twiddle_addr;
  assign twiddle_rdata = twiddle_p0_rdata[0];

  for (genvar i = 0; i < 2; i++) begin : g_twiddle
    ftdmx_table u_twiddle (
      .clk      (core_clk),
      .rst      (core_rst),
      .scan_en  (scan_en),
      .p0_en    (twiddle_p0_en[i]),
      .p0_we    (twiddle_p0_we[i]),
      .p0_mask  (twiddle_mask),
      .p0_addr  (twiddle_p0_addr[i]),
      .p0_wdata (twiddle_wdata),
      .p0_rdata (twiddle_p0_rdata[i]),
      .p1_en    (twiddle_lane_en[2 * i + 1]),
      .p1_addr  (twiddle_lane_addr[2 * i + 1]),
      .p1_rdata (twiddle_p1_rdata[i])
    );
  end

  // Rescale table

  ftdmx_table u_rescale (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .p0_en    (rescale_en),
    .p0_we    (rescale_we),
    .p0_mask  (rescale_mask),
    .p0_addr  (rescale_addr),
    .p0_wdata (rescale_wdata),
    .p0_rdata (rescale_rdata),
    .p1_en    (rescale_rd_en),
    .p1_addr  (rescale_rd_addr),
    .p1_rdata (rescale_rd_data)
  );

  // Lanes and post slices

  logic [31:0] post_word [LANES];
  logic [LANES-1:0] post_valid;
  logic [LANES-1:0] post_last;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] twiddle_word;

    assign twiddle_word = (l % 2 == 0) ? twiddle_p0_rdata[l / 2] : twiddle_p1_rdata[l / 2];

    ftdmx_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .in_valid  (lane_valid[l]),
      .in_square (lane_square),
      .in_first  (lane_first),
      .in_shift  (lane_shift),
      .in_zero_a (lane_zero_a[l]),
      .in_zero_b (lane_zero_b[l]),
      .in_a      (operand_data[64 * l +: 32]),
      .in_b      (operand_data[64 * l + 32 +: 32]),
      .in_w      (twiddle_word),
      .in_tag    (lane_tag[TAG_WIDTH * l +: TAG_WIDTH]),
      .out_valid (result_valid[l]),
      .out_tag   (result_tag[l]),
      .out_a     (result_a[l]),
      .out_b     (result_b[l]),
      .out_range (result_range[2 * l +: 2])
    );

    ftdmx_post #(
      .TAG_WIDTH (1)
    ) u_post (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .in_valid    (result_valid[l] & result_tag[l][TAG_DRIFT]),
      .in_p0       (result_a[l]),
      .in_p1       (result_b[l]),
      .in_f        (result_tag[l][TAG_FRACTION +: 16]),
      .in_exponent (result_tag[l][TAG_EXPONENT +: 6]),
      .in_tag      (result_tag[l][TAG_LAST]),
      .out_valid   (post_valid[l]),
      .out_tag     (post_last[l +: 1]),
      .out_word    (post_word[l])
    );
  end

  // Output stage
  //
  // The lanes move in step, so lane 0's valid and last stand for all of them.

  logic [LANES*32-1:0] post_words;

  assert property (@(posedge core_clk) disable iff (core_rst)
    post_valid == {LANES{post_valid[0]}} && (post_valid[0] == 1'b0 || post_last == {LANES{post_last[0]}}));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      post_words[32 * l +: 32] = post_word[l];
    end
  end

  ftdmx_out #(
    .LANES (LANES)
  ) u_out (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .in_valid   (post_valid[0]),
    .in_words   (post_words),
    .in_last    (post_last[0]),
    .bin_data   (bin_data),
    .bin_valid  (bin_valid),
    .bin_last   (bin_last),
    .bin_ready  (bin_ready),
    .beat_pop   (beat_pop),
    .frame_sent (frame_sent)
  );

endmodule
