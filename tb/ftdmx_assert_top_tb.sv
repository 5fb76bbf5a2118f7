// One frame of 16 steps and one sweep through ftdmx, for checks that only a whole frame reaches

module ftdmx_assert_top_tb;

  localparam real CORE_PERIOD_NS = 9.615;
  localparam int STEPS = 16;
  localparam int FRAME_BEATS = 512;
  localparam int TIMEOUT = 50;
  localparam int FRAME_TIMEOUT = 8000;
  localparam logic [11:0] CONTROL = 12'h008;
  localparam logic [11:0] SWEEP_STEPS = 12'h01C;
  localparam logic [11:0] RESCALE = 12'h800;

  // clocks, rising together
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      cfg_clk = !cfg_clk;
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [63:0]  cnt_data = '0;
  logic         cnt_valid = 1'b0;
  logic         cnt_ready;
  logic [127:0] bin_data;
  logic         bin_valid;
  logic         bin_last;
  logic         gate_sweep_start = 1'b0;
  logic         gate_step = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;

  ftdmx dut (
    .cnt_data         (cnt_data),
    .cnt_valid        (cnt_valid),
    .cnt_ready        (cnt_ready),
    .raw_in_data      (128'd0),
    .raw_in_valid     (1'b0),
    .raw_out_data     (),
    .raw_out_valid    (),
    .bin_data         (bin_data),
    .bin_valid        (bin_valid),
    .bin_last         (bin_last),
    .bin_ready        (1'b1),
    .gate_sweep_start (gate_sweep_start),
    .gate_step        (gate_step),
    .s_axi_awaddr     (awaddr),
    .s_axi_awvalid    (awvalid),
    .s_axi_awready    (awready),
    .s_axi_wdata      (wdata),
    .s_axi_wstrb      (4'hF),
    .s_axi_wvalid     (wvalid),
    .s_axi_wready     (wready),
    .s_axi_bresp      (bresp),
    .s_axi_bvalid     (bvalid),
    .s_axi_bready     (1'b1),
    .s_axi_araddr     (12'h000),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (),
    .s_axi_rdata      (),
    .s_axi_rresp      (),
    .s_axi_rvalid     (),
    .s_axi_rready     (1'b1),
    .irq              (),
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'h0000),
    .scan_out         ()
  );

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
    #1;
  endtask

  // one write, which must be answered OKAY
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int waited;

    cfg_cycles(1);
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    while (awready !== 1'b1 && waited < TIMEOUT) begin
      cfg_cycles(1);
      waited++;
    end
    cfg_cycles(1);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (bvalid !== 1'b1 && waited < TIMEOUT) begin
      cfg_cycles(1);
      waited++;
    end
    if (bvalid !== 1'b1 || bresp !== 2'b00)
      $error("write to 0x%03x answered %b after %0d cfg cycles", address, bresp, waited);
    cfg_cycles(1);
  endtask

  // output beats
  int beats = 0;
  bit frame_sent = 0;

  always @(posedge core_clk) begin
    if (bin_valid === 1'b1) begin
      beats++;
      if (bin_last === 1'b1)
        frame_sent = 1;
    end
  end

  int waited;

  // Assertions are held off through reset, since disable iff does not disable them while the
  // synchronized reset is still unknown.
  initial begin
    $assertoff(0, dut);
    cfg_cycles(8);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $asserton(0, dut);
    cfg_cycles(4);

    // Page 0 of the rescale table reads X[k] for bin k with no fraction, so that every drift-pass
    // address is known.
    for (int entry = 0; entry < 128; entry++)
      write(RESCALE + 12'(4 * entry), 32'(entry));
    write(SWEEP_STEPS, 32'(STEPS));
    write(CONTROL, 32'd1);
    cycles(8);

    // the sweep strobe, then four beats a step with each step's strobe after the beats before it
    gate_sweep_start = 1'b1;
    cycles(1);
    gate_sweep_start = 1'b0;
    cycles(3);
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

    waited = 0;
    while (!frame_sent && waited < FRAME_TIMEOUT) begin
      cycles(1);
      waited++;
    end
    if (beats != FRAME_BEATS || !frame_sent)
      $error("%0d of %0d output beats, last beat %s", beats, FRAME_BEATS, frame_sent ? "seen" : "missing");
    cycles(8);

    $display("assert top frame: %0d output beats, bench ended at %0t", beats, $time);
    $finish;
  end

endmodule
