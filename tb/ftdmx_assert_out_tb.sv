// Output stage driven against its checks (+case=half_beat at two lanes, store_full at four)

module ftdmx_assert_out_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // two lanes
  logic         two_valid = 1'b0;
  logic [63:0]  two_words = '0;
  logic         two_last = 1'b0;
  logic         two_bin_valid;
  logic         two_bin_last;
  logic [127:0] two_bin_data;

  ftdmx_out #(
    .LANES (2)
  ) u_two (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (two_valid),
    .in_words   (two_words),
    .in_last    (two_last),
    .bin_ready  (1'b1),
    .bin_data   (two_bin_data),
    .bin_valid  (two_bin_valid),
    .bin_last   (two_bin_last),
    .beat_pop   (),
    .frame_sent ()
  );

  // four lanes
  logic         four_valid = 1'b0;
  logic [127:0] four_words = '0;
  logic         four_ready = 1'b1;
  logic         four_bin_valid;
  logic         four_bin_last;
  logic [127:0] four_bin_data;

  ftdmx_out #(
    .LANES (4)
  ) u_four (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (four_valid),
    .in_words   (four_words),
    .in_last    (1'b0),
    .bin_ready  (four_ready),
    .bin_data   (four_bin_data),
    .bin_valid  (four_bin_valid),
    .bin_last   (four_bin_last),
    .beat_pop   (),
    .frame_sent ()
  );

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic four_beats(input int count);
    four_valid = 1'b1;
    for (int beat = 0; beat < count; beat++) begin
      four_words = 128'(beat);
      cycles(1);
    end
    four_valid = 1'b0;
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name))
      $fatal(1, "no +case given");
    cycles(4);
    rst = 1'b0;
    cycles(2);

    case (name)
      // A frame's last issue completes a beat, then the last flag comes on a first issue.
      "half_beat": begin
        two_valid = 1'b1;
        two_words = 64'h1;
        cycles(1);
        two_words = 64'h2;
        two_last = 1'b1;
        cycles(1);
        two_valid = 1'b0;
        two_last = 1'b0;
        cycles(4);
        $display("assert out %s: bad input at %0t", name, $time);
        two_valid = 1'b1;
        two_last = 1'b1;
        cycles(1);
        two_valid = 1'b0;
        two_last = 1'b0;
      end

      // The head and the 15-entry store take 16 beats while bin_ready is low, and the 17th overflows.
      "store_full": begin
        four_beats(4);
        cycles(4);
        four_ready = 1'b0;
        four_beats(16);
        $display("assert out %s: bad input at %0t", name, $time);
        four_beats(1);
        four_ready = 1'b1;
      end

      default: $fatal(1, "no case named %s", name);
    endcase
    cycles(20);

    $display("assert out %s: bench ended at %0t", name, $time);
    $finish;
  end

endmodule
