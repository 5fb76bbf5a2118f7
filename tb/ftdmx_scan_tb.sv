// Scan flush through the stitched netlist of ftdmx; the chains come from +chains=FILE

module ftdmx_scan_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int PORTS = 16;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_0010;
  localparam int PATTERN_BITS = 64;

  // one shift clock on both clock pins
  logic shift_clk = 1'b0;

  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      shift_clk = !shift_clk;
    end
  end

  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  ftdmx dut (
    .cnt_data         (64'd0),
    .cnt_valid        (1'b0),
    .cnt_ready        (),
    .raw_in_data      (128'd0),
    .raw_in_valid     (1'b0),
    .raw_out_data     (),
    .raw_out_valid    (),
    .bin_data         (),
    .bin_valid        (),
    .bin_last         (),
    .bin_ready        (1'b1),
    .gate_sweep_start (1'b0),
    .gate_step        (1'b0),
    .s_axi_awaddr     (12'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (),
    .s_axi_bresp      (),
    .s_axi_bvalid     (),
    .s_axi_bready     (1'b1),
    .s_axi_araddr     (12'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (),
    .s_axi_rdata      (),
    .s_axi_rresp      (),
    .s_axi_rvalid     (),
    .s_axi_rready     (1'b1),
    .irq              (),
    .core_clk         (shift_clk),
    .cfg_clk          (shift_clk),
    .core_rst_n       (1'b1),
    .cfg_rst_n        (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // chain table: scan port, length, inversion
  int chains = 0;
  int port_of[PORTS];
  int length_of[PORTS];
  bit inverted_of[PORTS];

  task automatic read_chains();
    string path;
    int file;
    int port;
    int length;
    int inverted;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open the chain table %s", path);
    while ($fscanf(file, "%d %d %d", port, length, inverted) == 3) begin
      if (chains == PORTS || port < 0 || port >= PORTS || length < 1)
        $fatal(1, "bad line in %s: %0d %0d %0d", path, port, length, inverted);
      port_of[chains] = port;
      length_of[chains] = length;
      inverted_of[chains] = inverted != 0;
      chains++;
    end
    $fclose(file);
    if (chains == 0)
      $fatal(1, "the chain table %s lists no chain", path);
  endtask

  // The marker in front of the 0011 pattern makes a chain one flop longer or shorter than
  // listed show up, where the repeating pattern alone would hide a difference of four.
  function automatic logic pattern(int position);
    if (position < 0)
      return 1'bx;
    if (position < MARKER_BITS)
      return MARKER[MARKER_BITS - 1 - position];
    return ((position - MARKER_BITS) % 4) >= 2;
  endfunction

  initial begin
    int longest;
    int mismatches[PORTS];
    bit failed;

    read_chains();
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      longest = longest > length_of[chain] ? longest : length_of[chain];
      mismatches[chain] = 0;
    end

    // Bit t enters on rising edge t + 1 and reaches the scan output of a chain of length L
    // after edge t + L. Until then the output shows the unknown start state.
    for (int chain = 0; chain < chains; chain++)
      scan_in[port_of[chain]] = pattern(0);
    for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < chains; chain++) begin
        logic expected;
        logic seen;

        expected = pattern(edge_count - length_of[chain]);
        if (inverted_of[chain])
          expected = ~expected;
        seen = scan_out[port_of[chain]];
        if (seen !== expected) begin
          if (mismatches[chain] == 0)
            $error("chain %0d: scan_out[%0d] is %b after %0d shifts, expected %b", chain, port_of[chain], seen,
                   edge_count, expected);
          mismatches[chain]++;
        end
        scan_in[port_of[chain]] = pattern(edge_count);
      end
    end

    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("scan flush: chain %0d, %0d flops, %s", port_of[chain], length_of[chain],
               mismatches[chain] == 0 ? "passed" : $sformatf("%0d mismatches", mismatches[chain]));
      failed |= mismatches[chain] != 0;
    end
    $display("scan flush: %0d chains, %0d shifts, %s", chains, longest + PATTERN_BITS, failed ? "FAILED" : "passed");
    $finish;
  end

endmodule
