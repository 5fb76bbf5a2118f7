// Output stage of the drift pass. The post slices' words are packed into 128-bit
// beats (at two lanes, two issues make one beat) and queued in a 16-entry FIFO.
// The FIFO is a 15-entry circular store behind a head register that drives bin_*
// directly. A beat that finds the store empty and the head free goes straight to the head.
module ftdmx_out #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [LANES*32-1:0] in_words,
  input  logic                in_last,
  input  logic                bin_ready,

  output logic [127:0]        bin_data,
  output logic                bin_valid,
  output logic                bin_last,
  output logic                beat_pop,
  output logic                frame_sent
);

  localparam int DEPTH = 16;
  localparam int STORE = DEPTH - 1;

  // beat assembly
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  if (LANES == 4) begin : g_four
    assign beat_valid = in_valid;
    assign beat_data = in_words;
    assign beat_last = in_last;
  end else begin : g_two
    // The first issue of a beat (channels 4j and 4j + 1) waits here for the second.
    logic        second;
    logic [63:0] first_words;
    logic        first_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        second <= 1'b0;
      end else if (in_valid) begin
        second <= ~second;
      end
    end

    ftdmx_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (in_valid & ~second),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_words <= in_words;
    end

    assign beat_valid = in_valid & second;
    assign beat_data = {in_words, first_words};
    assign beat_last = in_last;

    // The last issue of a frame must complete a beat.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(in_valid && in_last && !second));
      end
    end
  end

  // head and store control
  logic       head_open;
  logic       store_empty;
  logic       store_full;
  logic       head_from_store;
  logic       head_from_beat;
  logic       head_load;
  logic       store_write;
  logic [3:0] store_count;
  logic [3:0] write_index;
  logic [3:0] read_index;

  assign head_open = ~bin_valid | bin_ready;
  assign store_empty = store_count == 4'd0;
  assign store_full = store_count == 4'(STORE);
  assign head_from_store = head_open & ~store_empty;
  assign head_from_beat = head_open & store_empty & beat_valid;
  assign head_load = head_from_store | head_from_beat;
  assign store_write = beat_valid & ~head_from_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_count <= 4'd0;
      write_index <= 4'd0;
      read_index <= 4'd0;
      bin_valid <= 1'b0;
      bin_last <= 1'b0;
    end else begin
      if (store_write && !head_from_store) begin
        store_count <= store_count + 4'd1;
      end else if (head_from_store && !store_write) begin
        store_count <= store_count - 4'd1;
      end

      if (store_write) begin
        write_index <= (write_index == 4'(STORE - 1)) ? 4'd0 : write_index + 4'd1;
      end

      if (head_from_store) begin
        read_index <= (read_index == 4'(STORE - 1)) ? 4'd0 : read_index + 4'd1;
      end

      if (head_open) begin
        bin_valid <= head_load;
      end

      if (head_load) begin
        bin_last <= store_empty ? beat_last : store_last[read_index];
      end
    end
  end

  // Credits in the sequencer keep the FIFO from filling. A write into a full
  // store that no read frees is a sequencer fault.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(store_write && store_full && !head_from_store));
    end
  end

  // store
  logic [127:0] store_data [STORE];
  logic         store_last [STORE];

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic         last;

    ftdmx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_write && write_index == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
      last <= beat_last;
    end

    assign store_data[i] = data;
    assign store_last[i] = last;
  end

  // head register
  logic head_clk;

  ftdmx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (store_empty) begin
      bin_data <= beat_data;
    end else begin
      bin_data <= store_data[read_index];
    end
  end

  // events to the sequencer
  assign beat_pop = bin_valid & bin_ready;
  assign frame_sent = bin_valid & bin_ready & bin_last;

endmodule
