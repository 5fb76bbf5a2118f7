// Reset synchronizer, asserted and released on a clock edge
module ftdmx_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first <= reset_n_pin;
    stage_second <= stage_first;
  end

  // scan shift holds the domain out of reset
  assign rst = ~stage_second & ~test_mode;

endmodule
