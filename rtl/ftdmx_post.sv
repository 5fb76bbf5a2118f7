// Post-processing slice of one lane in the drift pass. It interpolates between the
// powers of two neighbouring spectral points, I = P0 + (((P1 - P0) * f + 2^15) >> 16),
// and packs the channel's block exponent with (I + 4) >> 3, saturated to 26 bits.
// The 33 x 16 product is built from two byte partial products, their sum, and a
// last add that also brings in P0 and both rounding constants.
module ftdmx_post #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [31:0]          in_p0,
  input  logic [31:0]          in_p1,
  input  logic [15:0]          in_f,
  input  logic [5:0]           in_exponent,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_word
);

  // valid pipeline
  logic difference_valid;
  logic partial_valid;
  logic product_valid;
  logic total_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      total_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      difference_valid <= in_valid;
      partial_valid <= difference_valid;
      product_valid <= partial_valid;
      total_valid <= product_valid;
      out_valid <= total_valid;
    end
  end

  // stage clocks
  logic difference_clk;
  logic partial_clk;
  logic product_clk;
  logic total_clk;
  logic result_clk;

  ftdmx_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  ftdmx_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  ftdmx_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  ftdmx_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  ftdmx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // power difference
  logic signed [32:0]   difference;
  logic [31:0]          difference_p0;
  logic [15:0]          difference_f;
  logic [5:0]           difference_exponent;
  logic [TAG_WIDTH-1:0] difference_tag;

  always_ff @(posedge difference_clk) begin
    difference <= $signed({1'b0, in_p1}) - $signed({1'b0, in_p0});
    difference_p0 <= in_p0;
    difference_f <= in_f;
    difference_exponent <= in_exponent;
    difference_tag <= in_tag;
  end

  // byte partial products
  // Both bytes of f are unsigned, and |D * f| < 2^48 keeps each half within 41 bits.
  logic signed [40:0]   partial_low;
  logic signed [40:0]   partial_high;
  logic [31:0]          partial_p0;
  logic [5:0]           partial_exponent;
  logic [TAG_WIDTH-1:0] partial_tag;

  always_ff @(posedge partial_clk) begin
    partial_low <= difference * $signed({1'b0, difference_f[7:0]});
    partial_high <= difference * $signed({1'b0, difference_f[15:8]});
    partial_p0 <= difference_p0;
    partial_exponent <= difference_exponent;
    partial_tag <= difference_tag;
  end

  // full product
  logic [48:0]          product;
  logic [31:0]          product_p0;
  logic [5:0]           product_exponent;
  logic [TAG_WIDTH-1:0] product_tag;

  always_ff @(posedge product_clk) begin
    product <= {partial_high, 8'd0} + {{8{partial_low[40]}}, partial_low};
    product_p0 <= partial_p0;
    product_exponent <= partial_exponent;
    product_tag <= partial_tag;
  end

  // interpolated power
  // Adding P0 << 16 and 4 << 16 before the shift gives I + 4 in bits 48:16, and
  // I lies between P0 and P1, so the sum is exact modulo 2^49. Bits 18:0 are not kept.
  localparam logic [48:0] ROUNDING = 49'h0_0000_0004_8000;

  logic [29:0]          total;
  logic [5:0]           total_exponent;
  logic [TAG_WIDTH-1:0] total_tag;

  always_ff @(posedge total_clk) begin
    total <= 30'((product + {1'b0, product_p0, 16'd0} + ROUNDING) >> 19);
    total_exponent <= product_exponent;
    total_tag <= product_tag;
  end

  // saturation and word
  logic        saturated;
  logic [25:0] field;

  assign saturated = |total[29:26];
  assign field = saturated ? 26'h3FF_FFFF : total[25:0];

  always_ff @(posedge result_clk) begin
    out_word <= {total_exponent, field};
    out_tag <= total_tag;
  end

endmodule
