// One tile driven against its checks (+case=read_merge, write_merge or pair_parity)

module ftdmx_assert_tile_tb;

  // A stream entry reaches the lane's write back nine cycles after it enters the tile, and a
  // beat reaches its slice's write four cycles after.
  localparam int WRITE_OFFSET = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // count beat
  logic        beat_valid = 1'b0;
  logic [15:0] beat_counts = '0;
  logic [7:0]  beat_step = '0;
  logic        beat_first_sweep = 1'b0;

  // stream
  logic       stream_valid = 1'b0;
  logic [7:0] stream_address_a = '0;
  logic [7:0] stream_address_b = '0;

  logic        post_valid;
  logic        post_last;
  logic [31:0] post_word;

  ftdmx_tile #(
    .PAIRS      (1),
    .SLOT_WIDTH (2)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_counts      (beat_counts),
    .beat_step        (beat_step),
    .beat_group       (2'd0),
    .beat_first_sweep (beat_first_sweep),
    .beat_last_sweep  (1'b0),
    .stream_valid     (stream_valid),
    .stream_drift     (1'b0),
    .stream_last      (1'b0),
    .stream_slot      (2'd0),
    .stream_first     (1'b0),
    .stream_begin     (1'b0),
    .stream_zero_a    (1'b0),
    .stream_zero_b    (1'b0),
    .stream_address_a (stream_address_a),
    .stream_address_b (stream_address_b),
    .stream_fraction  (16'd0),
    .twiddle_data     (32'h7FFF_0000),
    .post_valid       (post_valid),
    .post_last        (post_last),
    .post_word        (post_word)
  );

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // signals set for one cycle
  task automatic beat(input logic [7:0] step, input logic first_sweep);
    beat_valid = 1'b1;
    beat_step = step;
    beat_first_sweep = first_sweep;
    beat_counts = 16'(step) + 16'd1;
  endtask

  task automatic butterfly(input logic [7:0] address_a, input logic [7:0] address_b);
    stream_valid = 1'b1;
    stream_address_a = address_a;
    stream_address_b = address_b;
  endtask

  task automatic idle();
    beat_valid = 1'b0;
    stream_valid = 1'b0;
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name))
      $fatal(1, "no +case given");
    cycles(4);
    rst = 1'b0;
    cycles(2);

    // legal traffic: first-sweep and later beats of steps 0 and 1, then a stage-7 butterfly (0, 1)
    // alone, with its write back clear of the slices
    beat(8'd0, 1'b1);
    cycles(1);
    beat(8'd1, 1'b1);
    cycles(1);
    idle();
    cycles(8);
    beat(8'd0, 1'b0);
    cycles(1);
    beat(8'd1, 1'b0);
    cycles(1);
    idle();
    cycles(8);
    butterfly(8'd0, 8'd1);
    cycles(1);
    idle();
    cycles(16);

    $display("assert tile %s: bad input at %0t", name, $time);
    case (name)
      // a later-sweep beat of step 0 and a butterfly reading address 0, both on bank 0's port 1
      "read_merge": begin
        beat(8'd0, 1'b0);
        butterfly(8'd0, 8'd1);
        cycles(1);
        idle();
      end

      // the slice's write of step 0 in the cycle of the butterfly's write back
      "write_merge": begin
        butterfly(8'd0, 8'd1);
        cycles(1);
        idle();
        cycles(WRITE_OFFSET - 1);
        beat(8'd0, 1'b1);
        cycles(1);
        idle();
      end

      // both addresses of a butterfly in bank 0
      "pair_parity": begin
        butterfly(8'd0, 8'd3);
        cycles(1);
        idle();
      end

      default: $fatal(1, "no case named %s", name);
    endcase
    cycles(20);

    $display("assert tile %s: bench ended at %0t", name, $time);
    $finish;
  end

endmodule
