// Butterfly lane of the transform, also used as the squarer of the drift pass.
// The operands are registered on entry, shifted to the channel's block exponent,
// then added and subtracted. The difference is multiplied by the twiddle in four
// 16 x 16 multipliers, each built as two byte partial products that are summed in
// the next stage, and the products are rounded to 16 bits. In square mode the same
// multipliers form the powers of both operands instead.
module ftdmx_lane #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_square,
  input  logic                 in_first,
  input  logic [4:0]           in_shift,
  input  logic                 in_zero_a,
  input  logic                 in_zero_b,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_w,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_a,
  output logic [31:0]          out_b,
  output logic [1:0]           out_range
);

  // valid pipeline
  logic operand_valid;
  logic factor_valid;
  logic partial_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      factor_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      factor_valid <= operand_valid;
      partial_valid <= factor_valid;
      product_valid <= partial_valid;
      out_valid <= product_valid;
    end
  end

  // stage clocks
  logic operand_clk;
  logic factor_clk;
  logic partial_clk;
  logic product_clk;
  logic result_clk;

  ftdmx_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ftdmx_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  ftdmx_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (factor_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  ftdmx_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  ftdmx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // operand register
  logic [31:0]          operand_a;
  logic [31:0]          operand_b;
  logic [31:0]          operand_w;
  logic                 operand_square;
  logic                 operand_first;
  logic [4:0]           operand_shift;
  logic                 operand_zero_a;
  logic                 operand_zero_b;
  logic [TAG_WIDTH-1:0] operand_tag;

  always_ff @(posedge operand_clk) begin
    operand_a <= in_a;
    operand_b <= in_b;
    operand_w <= in_w;
    operand_square <= in_square;
    operand_first <= in_first;
    operand_shift <= in_shift;
    operand_zero_a <= in_zero_a & in_first;
    operand_zero_b <= in_zero_b & in_first;
    operand_tag <= in_tag;
  end

  // input shift
  // Stage 0 shifts the whole 32-bit sum, later stages the sign-extended real part,
  // so one shifter serves both. The imaginary part only ever moves by 0 to 2 bits.
  logic [31:0] source_a;
  logic [31:0] source_b;

  always_comb begin
    if (operand_first) begin
      source_a = operand_a;
      source_b = operand_b;
    end else begin
      source_a = {{16{operand_a[31]}}, operand_a[31:16]};
      source_b = {{16{operand_b[31]}}, operand_b[31:16]};
    end
  end

  logic signed [15:0] shifted_real_a;
  logic signed [15:0] shifted_real_b;
  logic signed [15:0] shifted_imag_a;
  logic signed [15:0] shifted_imag_b;

  assign shifted_real_a = 16'(source_a >> operand_shift);
  assign shifted_real_b = 16'(source_b >> operand_shift);
  assign shifted_imag_a = $signed(operand_a[15:0]) >>> operand_shift[1:0];
  assign shifted_imag_b = $signed(operand_b[15:0]) >>> operand_shift[1:0];

  logic signed [15:0] real_a;
  logic signed [15:0] real_b;
  logic signed [15:0] imag_a;
  logic signed [15:0] imag_b;

  assign real_a = operand_zero_a ? 16'sd0 : shifted_real_a;
  assign real_b = operand_zero_b ? 16'sd0 : shifted_real_b;
  assign imag_a = operand_first ? 16'sd0 : shifted_imag_a;
  assign imag_b = operand_first ? 16'sd0 : shifted_imag_b;

  // sum and difference
  logic signed [15:0] sum_real;
  logic signed [15:0] sum_imag;
  logic signed [15:0] difference_real;
  logic signed [15:0] difference_imag;

  assign sum_real = real_a + real_b;
  assign sum_imag = imag_a + imag_b;
  assign difference_real = real_a - real_b;
  assign difference_imag = imag_a - imag_b;

  // multiplier operands
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;

  assign twiddle_real = operand_w[31:16];
  assign twiddle_imag = operand_w[15:0];

  logic signed [15:0] factor_x [4];
  logic signed [15:0] factor_y [4];
  logic signed [15:0] next_x [4];
  logic signed [15:0] next_y [4];
  logic [31:0]        factor_sum;
  logic               factor_square;
  logic [TAG_WIDTH-1:0] factor_tag;

  always_comb begin
    if (operand_square) begin
      next_x[0] = real_a;
      next_y[0] = real_a;
      next_x[1] = imag_a;
      next_y[1] = imag_a;
      next_x[2] = real_b;
      next_y[2] = real_b;
      next_x[3] = imag_b;
      next_y[3] = imag_b;
    end else begin
      next_x[0] = difference_real;
      next_y[0] = twiddle_real;
      next_x[1] = difference_imag;
      next_y[1] = twiddle_imag;
      next_x[2] = difference_real;
      next_y[2] = twiddle_imag;
      next_x[3] = difference_imag;
      next_y[3] = twiddle_real;
    end
  end

  always_ff @(posedge factor_clk) begin
    factor_x <= next_x;
    factor_y <= next_y;
    factor_sum <= {sum_real, sum_imag};
    factor_square <= operand_square;
    factor_tag <= operand_tag;
  end

  // byte partial products
  // The low byte of y is unsigned and the high byte signed, so the two products
  // recombine as (high << 8) + low.
  logic signed [23:0]   partial_low [4];
  logic signed [23:0]   partial_high [4];
  logic [31:0]          partial_sum;
  logic                 partial_square;
  logic [TAG_WIDTH-1:0] partial_tag;

  always_ff @(posedge partial_clk) begin
    for (int i = 0; i < 4; i++) begin
      partial_low[i] <= factor_x[i] * $signed({1'b0, factor_y[i][7:0]});
      partial_high[i] <= factor_x[i] * $signed(factor_y[i][15:8]);
    end
    partial_sum <= factor_sum;
    partial_square <= factor_square;
    partial_tag <= factor_tag;
  end

  // products
  // The butterfly's rounding constant 2^14 goes in here with product 0 and 2, and
  // product 1 leaves inverted with a carry of 1 on product 0, so that the last
  // stage is a plain two-input add in both modes.
  logic [31:0] whole [4];

  for (genvar i = 0; i < 4; i++) begin : g_whole
    assign whole[i] = {partial_high[i], 8'd0} + {{8{partial_low[i][23]}}, partial_low[i]};
  end

  logic [31:0]          product [4];
  logic [31:0]          product_sum;
  logic                 product_square;
  logic [TAG_WIDTH-1:0] product_tag;

  always_ff @(posedge product_clk) begin
    if (partial_square) begin
      product[0] <= whole[0];
      product[1] <= whole[1];
      product[2] <= whole[2];
    end else begin
      product[0] <= whole[0] + 32'h0000_4001;
      product[1] <= ~whole[1];
      product[2] <= whole[2] + 32'h0000_4000;
    end
    product[3] <= whole[3];
    product_sum <= partial_sum;
    product_square <= partial_square;
    product_tag <= partial_tag;
  end

  // combine and round
  logic [31:0] total_real;
  logic [31:0] total_imag;

  assign total_real = product[0] + product[1];
  assign total_imag = product[2] + product[3];

  // result range
  // The sequencer picks the next stage's shift from bits 14 and 13 of the
  // magnitudes of all four output components.
  logic [15:0] magnitude [4];
  logic [1:0]  range;

  assign magnitude[0] = product_sum[31:16] ^ {16{product_sum[31]}};
  assign magnitude[1] = product_sum[15:0] ^ {16{product_sum[15]}};
  assign magnitude[2] = total_real[30:15] ^ {16{total_real[30]}};
  assign magnitude[3] = total_imag[30:15] ^ {16{total_imag[30]}};
  assign range = magnitude[0][14:13] | magnitude[1][14:13] | magnitude[2][14:13] | magnitude[3][14:13];

  always_ff @(posedge result_clk) begin
    if (product_square) begin
      out_a <= total_real;
      out_b <= total_imag;
      out_range <= 2'b00;
    end else begin
      out_a <= product_sum;
      out_b <= {total_real[30:15], total_imag[30:15]};
      out_range <= range;
    end
    out_tag <= product_tag;
  end

endmodule
