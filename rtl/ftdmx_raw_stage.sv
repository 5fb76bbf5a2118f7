// One register stage of the raw-capture feedthrough
module ftdmx_raw_stage (
  input  logic         clk,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic         out_valid
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_valid <= in_valid;
  end

endmodule
