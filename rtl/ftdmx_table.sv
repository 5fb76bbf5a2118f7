// Table wrapper, one 256 x 32 macro with its pin registers
module ftdmx_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_mask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // selects and read returns
  logic port0_select_n;
  logic port0_write_n;
  logic port1_select_n;
  logic port0_return;
  logic port1_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      port0_select_n <= 1'b1;
      port0_write_n <= 1'b1;
      port1_select_n <= 1'b1;
      port0_return <= 1'b0;
      port1_return <= 1'b0;
    end else begin
      port0_select_n <= ~p0_en;
      port0_write_n <= ~(p0_en & p0_we);
      port1_select_n <= ~p1_en;
      port0_return <= ~port0_select_n & port0_write_n;
      port1_return <= ~port1_select_n;
    end
  end

  // pin registers
  logic        port0_clk;
  logic        port1_clk;
  logic        return0_clk;
  logic        return1_clk;
  logic [7:0]  port0_addr;
  logic [31:0] port0_data;
  logic [3:0]  port0_mask;
  logic [7:0]  port1_addr;

  ftdmx_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (p0_en),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  ftdmx_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (p1_en),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  ftdmx_clock_gate u_return0_gate (
    .clk         (clk),
    .enable      (port0_return),
    .test_enable (scan_en),
    .gated_clk   (return0_clk)
  );

  ftdmx_clock_gate u_return1_gate (
    .clk         (clk),
    .enable      (port1_return),
    .test_enable (scan_en),
    .gated_clk   (return1_clk)
  );

  always_ff @(posedge port0_clk) begin
    port0_addr <= p0_addr;
    port0_data <= p0_wdata;
    port0_mask <= p0_mask;
  end

  always_ff @(posedge port1_clk) begin
    port1_addr <= p1_addr;
  end

  // macro
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (port0_mask),
    .addr0  (port0_addr),
    .din0   (port0_data),
    .dout0  (read_data0),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (port1_addr),
    .dout1  (read_data1)
  );

  // The macro drives its outputs after the falling edge, so these registers have half a cycle.
  always_ff @(posedge return0_clk) begin
    p0_rdata <= read_data0;
  end

  always_ff @(posedge return1_clk) begin
    p1_rdata <= read_data1;
  end

  // no write on port 0 to a row that port 1 reads in the same cycle
  assert property (@(posedge clk) disable iff (rst)
    !(!port0_select_n && !port0_write_n && !port1_select_n && port0_addr == port1_addr));

endmodule
