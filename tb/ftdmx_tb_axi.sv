// AXI4-Lite master of the ftdmx testbench, one transaction at a time

module ftdmx_tb_axi (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 100;

  int errors = 0;

  // outstanding transaction and the last abort, for the idle monitor
  bit write_open = 0;
  bit read_open = 0;
  int unsigned edges = 0;
  int unsigned quiet_from = 0;

  // response held back by the master, in cfg cycles
  int response_delay = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL axi at %0t: %s", $time, message);
  endtask

  // Signals change a little after the cfg edge. Verilator runs a non-blocking assignment in a
  // task called from an initial block as a blocking one, which would race the slave's flops.
  task automatic settle();
    #0.1;
  endtask

  // Abort at a cfg reset pin, as a master sharing that reset would.
  task automatic drop();
    settle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    quiet_from = edges + 8;
  endtask

  // One process for each channel carries out the requests. The callers' tasks stay small,
  // since Verilator copies a task into every place that calls it.
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobes = '0;
  bit          write_aligned = 0;
  logic [1:0]  write_response = '0;
  bit          write_answered = 0;
  int          write_requests = 0;
  int          writes_served = 0;

  logic [11:0] read_address = '0;
  bit          read_aligned = 0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_response = '0;
  bit          read_answered = 0;
  int          read_requests = 0;
  int          reads_served = 0;

  initial
    forever begin
      wait (write_requests != writes_served);
      do_write(write_address, write_data, write_strobes, write_aligned, write_response, write_answered);
      writes_served = write_requests;
    end

  initial
    forever begin
      wait (read_requests != reads_served);
      do_read(read_address, read_aligned, read_data, read_response, read_answered);
      reads_served = read_requests;
    end

  // Starts at the next cfg edge, or at this one when the caller stands on it.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       input bit aligned, output logic [1:0] response, output bit answered);
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    write_aligned = aligned;
    write_requests++;
    wait (writes_served == write_requests);
    response = write_response;
    answered = write_answered;
  endtask

  task automatic read(input logic [11:0] address, input bit aligned,
                      output logic [31:0] data, output logic [1:0] response, output bit answered);
    read_address = address;
    read_aligned = aligned;
    read_requests++;
    wait (reads_served == read_requests);
    data = read_data;
    response = read_response;
    answered = read_answered;
  endtask

  task automatic do_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                          input bit aligned, output logic [1:0] response, output bit answered);
    bit address_done;
    bit data_done;
    int waited;
    int accepted_at;

    answered = 0;
    accepted_at = -1;
    response = 2'b11;
    if (!aligned)
      @(posedge cfg_clk);
    while (!cfg_rst_n)
      @(posedge cfg_clk);
    write_open = 1;
    settle();
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = response_delay == 0;
    address_done = 0;
    data_done = 0;
    waited = 0;
    forever begin
      bit take_address;
      bit take_data;

      @(posedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        drop();
        break;
      end
      if (bvalid && !(address_done && data_done))
        fail($sformatf("bvalid before the write to 0x%03x was accepted", address));
      if (address_done && data_done && waited == accepted_at + 1 && address < 12'h400 && !bvalid)
        fail($sformatf("register write to 0x%03x not answered in the cycle after it was accepted", address));
      if (address_done && data_done && bvalid && bready) begin
        response = bresp;
        answered = 1;
        break;
      end
      if (awvalid && wvalid && awready != wready)
        fail("awready and wready differ while both valids are high");
      take_address = awvalid && awready;
      take_data = wvalid && wready;
      address_done |= take_address;
      data_done |= take_data;
      if (address_done && data_done && accepted_at < 0)
        accepted_at = waited;
      if (waited > TIMEOUT) begin
        fail($sformatf("write to 0x%03x not answered in %0d cfg cycles", address, TIMEOUT));
        drop();
        break;
      end
      settle();
      if (take_address)
        awvalid = 1'b0;
      if (take_data)
        wvalid = 1'b0;
      if (address_done && data_done && waited >= response_delay)
        bready = 1'b1;
    end
    // cleared after the monitor has seen this edge
    settle();
    write_open = 0;
  endtask

  task automatic do_read(input logic [11:0] address, input bit aligned,
                         output logic [31:0] data, output logic [1:0] response, output bit answered);
    bit address_done;
    int waited;
    int accepted_at;

    answered = 0;
    accepted_at = -1;
    response = 2'b11;
    data = '0;
    if (!aligned)
      @(posedge cfg_clk);
    while (!cfg_rst_n)
      @(posedge cfg_clk);
    read_open = 1;
    settle();
    araddr = address;
    arvalid = 1'b1;
    rready = response_delay == 0;
    address_done = 0;
    waited = 0;
    forever begin
      bit take_address;

      @(posedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        drop();
        break;
      end
      if (rvalid && !address_done)
        fail($sformatf("rvalid before the read of 0x%03x was accepted", address));
      if (address_done && waited == accepted_at + 1 && address < 12'h400 && !rvalid)
        fail($sformatf("register read of 0x%03x not answered in the cycle after it was accepted", address));
      if (address_done && rvalid && rready) begin
        data = rdata;
        response = rresp;
        answered = 1;
        break;
      end
      take_address = arvalid && arready;
      address_done |= take_address;
      if (address_done && accepted_at < 0)
        accepted_at = waited;
      if (waited > TIMEOUT) begin
        fail($sformatf("read of 0x%03x not answered in %0d cfg cycles", address, TIMEOUT));
        drop();
        break;
      end
      settle();
      if (take_address)
        arvalid = 1'b0;
      if (address_done && waited >= response_delay)
        rready = 1'b1;
    end
    settle();
    read_open = 0;
  endtask

  // idle monitor and response hold
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp = '0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [1:0]  last_rresp = '0;
  logic [31:0] last_rdata = '0;

  // The synchronized reset ends two edges after the pin rises, and from the third edge the
  // slave must be idle unless a transaction is open.
  always @(posedge cfg_clk) begin
    edges <= edges + 1;
    if (!cfg_rst_n)
      quiet_from = edges + 3;

    if (cfg_rst_n && edges >= quiet_from) begin
      if (bvalid && !write_open)
        fail("bvalid with no write outstanding");
      if (rvalid && !read_open)
        fail("rvalid with no read outstanding");
      if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp))
        fail("write response dropped or changed before bready");
      if (last_rvalid && !last_rready && (!rvalid || rresp != last_rresp || rdata != last_rdata))
        fail("read response dropped or changed before rready");
    end

    last_bvalid <= bvalid;
    last_bready <= bready;
    last_bresp <= bresp;
    last_rvalid <= rvalid;
    last_rready <= rready;
    last_rresp <= rresp;
    last_rdata <= rdata;
  end

endmodule
