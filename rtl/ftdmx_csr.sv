// Register interface of the block, an AXI4-Lite slave on cfg_clk that answers a register access in
// the cycle after it is accepted. A table access is passed to the core half with a request toggle.
// The core half checks that the table is free, performs the access on port 0 and returns the
// response with an acknowledge toggle. One combined reset, registered on cfg_clk, clears the toggles
// and samplers of both halves together.
module ftdmx_csr #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst,
  input  logic        cfg_rst,
  input  logic        scan_en,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic [8:0]  sweep_steps,
  output logic [15:0] frame_sweeps,
  output logic        rescale_page,
  output logic        cfg_in_reset,
  output logic        start,

  input  logic        status_armed,
  input  logic        status_start_pending,
  input  logic        status_accumulating,
  input  logic        status_transform,
  input  logic        status_drift,
  input  logic [2:0]  error_cause,
  input  logic [15:0] frame_count,
  input  logic [15:0] discard_count,
  input  logic        frame_done,
  input  logic        error_event,

  input  logic        twiddle_busy,
  input  logic        rescale_busy,
  input  logic        rescale_page_active,
  output logic        twiddle_pending,

  output logic        twiddle_en,
  output logic        twiddle_we,
  output logic [3:0]  twiddle_mask,
  output logic [7:0]  twiddle_addr,
  output logic [31:0] twiddle_wdata,
  input  logic [31:0] twiddle_rdata,
  output logic        rescale_en,
  output logic        rescale_we,
  output logic [3:0]  rescale_mask,
  output logic [7:0]  rescale_addr,
  output logic [31:0] rescale_wdata,
  input  logic [31:0] rescale_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4644_4D58;

  // word offsets
  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CONFIG = 4'd1;
  localparam logic [3:0] CONTROL = 4'd2;
  localparam logic [3:0] STATUS = 4'd3;
  localparam logic [3:0] ERROR_CAUSE = 4'd4;
  localparam logic [3:0] IRQ_STATUS = 4'd5;
  localparam logic [3:0] IRQ_ENABLE = 4'd6;
  localparam logic [3:0] SWEEP_STEPS = 4'd7;
  localparam logic [3:0] FRAME_SWEEPS = 4'd8;
  localparam logic [3:0] RESCALE_PAGE = 4'd9;
  localparam logic [3:0] FRAME_COUNT = 4'd10;
  localparam logic [3:0] DISCARD_COUNT = 4'd11;

  // combined handshake reset
  logic handshake_rst;
  logic core_down;

  always_ff @(posedge cfg_clk) begin
    handshake_rst <= core_rst | cfg_rst;
  end

  assign core_down = core_rst | handshake_rst;
  assign cfg_in_reset = cfg_rst;

  // core registers read by the cfg half
  logic        ack_toggle;
  logic        frame_toggle;
  logic        error_toggle;
  logic        core_error;
  logic [31:0] core_data;

  // cfg half

  // accept
  // The readies are registered from the valids of the cycle before, so they rise one cycle after
  // the master offers a transaction. Masking them with cfg_rst keeps the first cycle of a reset quiet.
  logic write_ready;
  logic read_ready;
  logic write_response;
  logic read_response;
  logic table_wait;
  logic slave_idle;
  logic write_offered;
  logic write_accept;
  logic read_accept;

  assign write_offered = s_axi_awvalid & s_axi_wvalid;
  assign slave_idle = ~write_ready & ~read_ready & ~write_response & ~read_response & ~table_wait;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= slave_idle & write_offered;
      read_ready <= slave_idle & ~write_offered & s_axi_arvalid;
    end
  end

  assign s_axi_awready = write_ready & ~cfg_rst;
  assign s_axi_wready = write_ready & ~cfg_rst;
  assign s_axi_arready = read_ready & ~cfg_rst;
  assign write_accept = s_axi_awready & write_offered;
  assign read_accept = s_axi_arready & s_axi_arvalid;

  // decode
  logic [11:2] access_addr;
  logic [3:0]  word;
  logic        register_space;
  logic        table_space;
  logic        twiddle_space;
  logic        read_only;
  logic        unmapped;
  logic        table_access;
  logic        register_write;

  // The strobes select the bytes, so the low address bits are not decoded.
  logic [3:0] unused_byte_offsets;

  assign unused_byte_offsets = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};
  assign access_addr = write_accept ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
  assign word = access_addr[5:2];
  assign register_space = access_addr[11:6] == 6'd0 && word <= DISCARD_COUNT;
  assign twiddle_space = access_addr[11:10] == 2'b01;
  assign table_space = twiddle_space || access_addr[11:10] == 2'b10;
  assign read_only = word == ID || word == CONFIG || word == STATUS || word == ERROR_CAUSE
                     || word == FRAME_COUNT || word == DISCARD_COUNT;
  assign unmapped = ~register_space & ~table_space;
  assign table_access = (write_accept | read_accept) & table_space;
  assign register_write = write_accept & register_space & ~read_only;

  // register reads
  logic [31:0] register_data;
  logic [6:0]  status_bits;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;

  assign status_bits[0] = status_armed & ~core_down;
  assign status_bits[1] = status_start_pending & ~core_down;
  assign status_bits[2] = status_accumulating & ~core_down;
  assign status_bits[3] = status_transform & ~core_down;
  assign status_bits[4] = status_drift & ~core_down;
  assign status_bits[5] = core_down;
  assign status_bits[6] = (|error_cause) & ~core_down;

  always_comb begin
    register_data = 32'd0;
    if (register_space) begin
      case (word)
        ID:            register_data = BLOCK_ID;
        CONFIG:        register_data = 32'(LANES);
        STATUS:        register_data = {25'd0, status_bits};
        ERROR_CAUSE:   register_data = {29'd0, error_cause};
        IRQ_STATUS:    register_data = {30'd0, irq_status};
        IRQ_ENABLE:    register_data = {30'd0, irq_enable};
        SWEEP_STEPS:   register_data = {23'd0, sweep_steps};
        FRAME_SWEEPS:  register_data = {16'd0, frame_sweeps};
        RESCALE_PAGE:  register_data = {31'd0, rescale_page};
        FRAME_COUNT:   register_data = {16'd0, frame_count};
        DISCARD_COUNT: register_data = {16'd0, discard_count};
        default:       register_data = 32'd0;
      endcase
    end
  end

  // register writes
  // A write merges its strobed bytes into the current value, and the limits apply to the result.
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic [8:0]  steps_limited;
  logic        start_request;
  logic [1:0]  irq_clear;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{s_axi_wstrb[b]}};
    end
  end

  assign merged = (s_axi_wdata & byte_mask) | (register_data & ~byte_mask);

  always_comb begin
    if (merged > 32'd256) begin
      steps_limited = 9'd256;
    end else if (merged < 32'd16) begin
      steps_limited = 9'd16;
    end else begin
      steps_limited = merged[8:0];
    end
  end

  assign start_request = register_write && word == CONTROL && merged[0];
  assign irq_clear = (register_write && word == IRQ_STATUS) ? s_axi_wdata[1:0] & {2{s_axi_wstrb[0]}} : 2'd0;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      sweep_steps <= 9'd256;
      frame_sweeps <= 16'd1;
      rescale_page <= 1'b0;
      irq_enable <= 2'd0;
    end else if (register_write) begin
      if (word == SWEEP_STEPS) begin
        sweep_steps <= steps_limited;
      end
      if (word == FRAME_SWEEPS) begin
        frame_sweeps <= merged[15:0] == 16'd0 ? 16'd1 : merged[15:0];
      end
      if (word == RESCALE_PAGE) begin
        rescale_page <= merged[0];
      end
      if (word == IRQ_ENABLE) begin
        irq_enable <= merged[1:0];
      end
    end
  end

  // interrupt
  // An event in the cycle of a clear wins, so that it is never lost.
  logic frame_sample;
  logic frame_seen;
  logic error_sample;
  logic error_seen;
  logic frame_arrival;
  logic error_arrival;

  assign frame_arrival = frame_sample ^ frame_seen;
  assign error_arrival = error_sample ^ error_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      irq_status <= 2'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {error_arrival, frame_arrival};
      irq <= |(irq_status & irq_enable);
    end
  end

  // table request
  logic        request_load;
  logic        request_clk;
  logic        request_toggle;
  logic        request_twiddle;
  logic        request_write;
  logic [7:0]  request_index;
  logic [3:0]  request_mask;
  logic [31:0] request_data;
  logic        start_toggle;
  logic        ack_sample;
  logic        table_done;
  logic        table_cut;

  assign request_load = table_access & ~core_down;

  ftdmx_clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_twiddle <= twiddle_space;
    request_write <= write_accept;
    request_index <= access_addr[9:2];
    request_mask <= s_axi_wstrb;
    request_data <= s_axi_wdata;
  end

  assign table_cut = table_wait & handshake_rst;
  assign table_done = table_wait & ~handshake_rst & (ack_sample == request_toggle);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      table_wait <= 1'b0;
    end else if (request_load) begin
      table_wait <= 1'b1;
    end else if (table_cut | table_done) begin
      table_wait <= 1'b0;
    end
  end

  // handshake registers of the cfg half
  always_ff @(posedge cfg_clk) begin
    if (handshake_rst) begin
      request_toggle <= 1'b0;
      start_toggle <= 1'b0;
      ack_sample <= 1'b0;
      frame_sample <= 1'b0;
      frame_seen <= 1'b0;
      error_sample <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ request_load;
      start_toggle <= start_toggle ^ start_request;
      ack_sample <= ack_toggle;
      frame_sample <= frame_toggle;
      frame_seen <= frame_sample;
      error_sample <= error_toggle;
      error_seen <= error_sample;
    end
  end

  // responses
  // A table access while the core is down is refused at once, like a register access.
  logic        response_now;
  logic        response_error;
  logic        read_load;
  logic        read_clk;
  logic [31:0] read_word;
  logic        answer_error;

  assign response_now = write_accept | read_accept;
  assign response_error = table_space ? core_down : unmapped | (write_accept & read_only);
  assign read_load = read_accept | ((table_done | table_cut) & ~request_write);

  always_comb begin
    if (read_accept) begin
      read_word = response_error ? 32'd0 : register_data;
    end else if (table_done & ~core_error) begin
      read_word = core_data;
    end else begin
      read_word = 32'd0;
    end
  end

  ftdmx_clock_gate u_read_gate (
    .clk         (cfg_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_word;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_response <= 1'b0;
      read_response <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      if (response_now & ~request_load) begin
        write_response <= write_accept;
        read_response <= read_accept;
        answer_error <= response_error;
      end else if (table_done | table_cut) begin
        write_response <= request_write;
        read_response <= ~request_write;
        answer_error <= table_cut | core_error;
      end else begin
        if (s_axi_bready) begin
          write_response <= 1'b0;
        end
        if (s_axi_rready) begin
          read_response <= 1'b0;
        end
      end
    end
  end

  assign s_axi_bvalid = write_response & ~cfg_rst;
  assign s_axi_rvalid = read_response & ~cfg_rst;
  assign s_axi_bresp = {answer_error, 1'b0};
  assign s_axi_rresp = {answer_error, 1'b0};

  // core half

  // start and events
  // A second event that comes before the cfg half has seen the first would undo the first flip,
  // so it is dropped. Both set the same sticky bit.
  logic start_sample;
  logic start_seen;

  always_ff @(posedge core_clk) begin
    if (handshake_rst) begin
      start_sample <= 1'b0;
      start_seen <= 1'b0;
      frame_toggle <= 1'b0;
      error_toggle <= 1'b0;
    end else begin
      start_sample <= start_toggle;
      start_seen <= start_sample;
      frame_toggle <= frame_toggle ^ (frame_done & (frame_toggle == frame_sample));
      error_toggle <= error_toggle ^ (error_event & (error_toggle == error_sample));
    end
  end

  assign start = start_sample ^ start_seen;

  // table access
  logic       request_sample;
  logic       request_twiddle_sample;
  logic       issue_twiddle;
  logic       issue_rescale;
  logic [2:0] read_wait;
  logic       core_busy;
  logic       new_request;
  logic       refuse;
  logic       write_done;
  logic       read_done;

  assign core_busy = issue_twiddle | issue_rescale | (|read_wait);
  assign new_request = (request_sample != ack_toggle) & ~core_busy;
  assign refuse = request_twiddle ? twiddle_busy
                  : request_write & rescale_busy & (request_index[7] == rescale_page_active);
  assign write_done = (issue_twiddle | issue_rescale) & request_write;
  assign read_done = read_wait[2];

  always_ff @(posedge core_clk) begin
    request_twiddle_sample <= request_twiddle;
  end

  always_ff @(posedge core_clk) begin
    if (handshake_rst) begin
      request_sample <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      request_sample <= request_toggle;
      ack_toggle <= ack_toggle ^ ((new_request & refuse) | write_done | read_done);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | handshake_rst) begin
      issue_twiddle <= 1'b0;
      issue_rescale <= 1'b0;
      read_wait <= 3'd0;
    end else begin
      issue_twiddle <= new_request & ~refuse & request_twiddle;
      issue_rescale <= new_request & ~refuse & ~request_twiddle;
      read_wait <= {read_wait[1:0], (issue_twiddle | issue_rescale) & ~request_write};
    end
  end

  assign twiddle_pending = (request_sample != ack_toggle) & request_twiddle_sample;

  // port 0 of the tables
  // Address, data and mask come straight from the cfg request registers, which hold still
  // until the acknowledge comes back.
  assign twiddle_en = issue_twiddle;
  assign twiddle_we = request_write;
  assign twiddle_mask = request_mask;
  assign twiddle_addr = request_index;
  assign twiddle_wdata = request_data;
  assign rescale_en = issue_rescale;
  assign rescale_we = request_write;
  assign rescale_mask = request_mask;
  assign rescale_addr = request_index;
  assign rescale_wdata = request_data;

  // response of the core half
  logic core_data_clk;

  always_ff @(posedge core_clk) begin
    if (new_request & refuse) begin
      core_error <= 1'b1;
    end else if (write_done | read_done) begin
      core_error <= 1'b0;
    end
  end

  ftdmx_clock_gate u_core_data_gate (
    .clk         (core_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (core_data_clk)
  );

  always_ff @(posedge core_data_clk) begin
    core_data <= request_twiddle ? twiddle_rdata : rescale_rdata;
  end

  // the transform leaves twiddle port 0 alone while an access is under way
  assert property (@(posedge core_clk) disable iff (core_rst | handshake_rst)
    !((issue_twiddle || (|read_wait && request_twiddle)) && twiddle_busy));

endmodule
