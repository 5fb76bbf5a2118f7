// Four-state check: no control output of ftdmx is unknown after the shortest reset

module ftdmx_xcheck_tb;

  localparam real CORE_PERIOD_NS = 9.615;
  localparam int RESET_CFG_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int READ_AT_CYCLE = 40;
  localparam int READ_TIMEOUT = 50;
  localparam logic [31:0] ID_VALUE = 32'h4644_4D58;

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

  // idle inputs
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [63:0]  cnt_data = '0;
  logic         cnt_valid = 1'b0;
  logic [127:0] raw_in_data = '0;
  logic         raw_in_valid = 1'b0;
  logic         bin_ready = 1'b1;
  logic         gate_sweep_start = 1'b0;
  logic         gate_step = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         bready = 1'b1;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         rready = 1'b1;

  // outputs
  logic         cnt_ready;
  logic [127:0] raw_out_data;
  logic         raw_out_valid;
  logic [127:0] bin_data;
  logic         bin_valid;
  logic         bin_last;
  logic         awready;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         irq;
  logic [15:0]  scan_out;

  ftdmx dut (
    .cnt_data         (cnt_data),
    .cnt_valid        (cnt_valid),
    .cnt_ready        (cnt_ready),
    .raw_in_data      (raw_in_data),
    .raw_in_valid     (raw_in_valid),
    .raw_out_data     (raw_out_data),
    .raw_out_valid    (raw_out_valid),
    .bin_data         (bin_data),
    .bin_valid        (bin_valid),
    .bin_last         (bin_last),
    .bin_ready        (bin_ready),
    .gate_sweep_start (gate_sweep_start),
    .gate_step        (gate_step),
    .s_axi_awaddr     (awaddr),
    .s_axi_awvalid    (awvalid),
    .s_axi_awready    (awready),
    .s_axi_wdata      (wdata),
    .s_axi_wstrb      (wstrb),
    .s_axi_wvalid     (wvalid),
    .s_axi_wready     (wready),
    .s_axi_bresp      (bresp),
    .s_axi_bvalid     (bvalid),
    .s_axi_bready     (bready),
    .s_axi_araddr     (araddr),
    .s_axi_arvalid    (arvalid),
    .s_axi_arready    (arready),
    .s_axi_rdata      (rdata),
    .s_axi_rresp      (rresp),
    .s_axi_rvalid     (rvalid),
    .s_axi_rready     (rready),
    .irq              (irq),
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // control outputs
  localparam int CONTROLS = 10;
  localparam string CONTROL_NAMES[CONTROLS] = '{
    "cnt_ready", "bin_valid", "bin_last", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq", "raw_out_valid"
  };

  logic [CONTROLS-1:0] controls;
  assign controls = {raw_out_valid, irq, rvalid, arready, bvalid, wready, awready, bin_last, bin_valid, cnt_ready};

  bit checking = 0;
  int unsigned checked = 0;
  int unsigned unknown = 0;
  logic [CONTROLS-1:0] reported = '0;

  // Sample in the middle of the core cycle, where the netlist has settled.
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown++;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $error("%s is %b in core cycle %0d after reset", CONTROL_NAMES[index], controls[index], checked);
          end
        end
      end
      if (rvalid === 1'b1 && $isunknown({rdata, rresp})) begin
        unknown++;
        $error("read data %h or response %b unknown while s_axi_rvalid is high", rdata, rresp);
      end
    end
  end

  // one register read
  bit read_done = 0;

  task automatic read_id();
    int waited;

    @(posedge cfg_clk);
    #0.1;
    araddr = 12'h000;
    arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (arready !== 1'b1 && waited < READ_TIMEOUT);
    #0.1;
    arvalid = 1'b0;
    while (rvalid !== 1'b1 && waited < READ_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited >= READ_TIMEOUT)
      $error("read of ID not answered within %0d cfg cycles", READ_TIMEOUT);
    else if (rdata !== ID_VALUE || rresp !== 2'b00)
      $error("read of ID returned %h with response %b", rdata, rresp);
    else
      read_done = 1;
  endtask

  // Both resets are held for the specification's minimum, from a start in which every
  // register is unknown, and released together. The design's assertions wait for the end of
  // reset, because disable iff does not disable them while the synchronized reset is still unknown.
  initial begin
    $assertoff(0, dut);
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #0.1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1;
    $asserton(0, dut);

    repeat (READ_AT_CYCLE) @(posedge core_clk);
    read_id();

    while (checked < CHECK_CYCLES) @(posedge core_clk);
    checking = 0;
    if (!read_done)
      $error("the register read did not complete");
    $display("xcheck: %0d core cycles after reset, %0d unknown control samples, register read %s",
             checked, unknown, read_done ? "done" : "missing");
    $finish;
  end

  // watchdog
  initial begin
    #(CORE_PERIOD_NS * (CHECK_CYCLES + 200));
    $error("watchdog: the check did not finish");
    $finish;
  end

endmodule
