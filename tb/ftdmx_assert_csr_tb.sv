// Register interface driven against its twiddle check

module ftdmx_assert_csr_tb;

  localparam real CORE_PERIOD_NS = 9.615;
  localparam logic [11:0] TWIDDLE = 12'h400;
  localparam int TIMEOUT = 50;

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

  logic        core_rst = 1'b1;
  logic        cfg_rst = 1'b1;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        twiddle_busy = 1'b0;
  logic        twiddle_en;

  ftdmx_csr #(
    .LANES (4)
  ) dut (
    .core_clk             (core_clk),
    .cfg_clk              (cfg_clk),
    .core_rst             (core_rst),
    .cfg_rst              (cfg_rst),
    .scan_en              (1'b0),
    .s_axi_awaddr         (awaddr),
    .s_axi_awvalid        (awvalid),
    .s_axi_awready        (awready),
    .s_axi_wdata          (wdata),
    .s_axi_wstrb          (4'hF),
    .s_axi_wvalid         (wvalid),
    .s_axi_wready         (wready),
    .s_axi_bresp          (bresp),
    .s_axi_bvalid         (bvalid),
    .s_axi_bready         (1'b1),
    .s_axi_araddr         (12'h000),
    .s_axi_arvalid        (1'b0),
    .s_axi_arready        (),
    .s_axi_rdata          (),
    .s_axi_rresp          (),
    .s_axi_rvalid         (),
    .s_axi_rready         (1'b1),
    .irq                  (),
    .sweep_steps          (),
    .frame_sweeps         (),
    .rescale_page         (),
    .cfg_in_reset         (),
    .start                (),
    .status_armed         (1'b0),
    .status_start_pending (1'b0),
    .status_accumulating  (1'b0),
    .status_transform     (twiddle_busy),
    .status_drift         (1'b0),
    .error_cause          (3'd0),
    .frame_count          (16'd0),
    .discard_count        (16'd0),
    .frame_done           (1'b0),
    .error_event          (1'b0),
    .twiddle_busy         (twiddle_busy),
    .rescale_busy         (1'b0),
    .rescale_page_active  (1'b0),
    .twiddle_pending      (),
    .twiddle_en           (twiddle_en),
    .twiddle_we           (),
    .twiddle_mask         (),
    .twiddle_addr         (),
    .twiddle_wdata        (),
    .twiddle_rdata        (32'd0),
    .rescale_en           (),
    .rescale_we           (),
    .rescale_mask         (),
    .rescale_addr         (),
    .rescale_wdata        (),
    .rescale_rdata        (32'd0)
  );

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
    #1;
  endtask

  // one write, answered before it returns
  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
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
    if (waited >= TIMEOUT)
      $error("write to 0x%03x not answered in %0d cfg cycles", address, TIMEOUT);
    response = bresp;
    cfg_cycles(1);
  endtask

  logic [1:0] response;
  int waited;

  initial begin
    cfg_cycles(4);
    core_rst = 1'b0;
    cfg_rst = 1'b0;
    cfg_cycles(4);

    // legal traffic: a write while the transform is off, and one refused while it runs
    write(TWIDDLE + 12'd4, 32'h7FFF_0000, response);
    if (response !== 2'b00)
      $error("twiddle write answered %b with the transform off", response);
    twiddle_busy = 1'b1;
    write(TWIDDLE + 12'd8, 32'h7FFF_0000, response);
    twiddle_busy = 1'b0;
    if (response !== 2'b10)
      $error("twiddle write answered %b during the transform", response);

    // the transform starts as the write is issued
    fork
      write(TWIDDLE + 12'd12, 32'h7FFF_0000, response);
      begin
        waited = 0;
        do begin
          @(posedge core_clk);
          #1;
          waited++;
        end while (twiddle_en !== 1'b1 && waited < 2 * TIMEOUT);
        if (twiddle_en !== 1'b1)
          $error("the write was never issued on port 0");
        $display("assert csr twiddle_busy: bad input at %0t", $time);
        twiddle_busy = 1'b1;
        @(posedge core_clk);
        #1;
        twiddle_busy = 1'b0;
      end
    join
    cfg_cycles(8);

    $display("assert csr twiddle_busy: bench ended at %0t", $time);
    $finish;
  end

endmodule
