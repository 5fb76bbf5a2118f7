// Frame bank wrapper, one 512 x 32 macro with its pin registers
module ftdmx_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_row,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_row,
  output logic [31:0] rd_data
);

  // selects and read return
  logic write_select_n;
  logic read_select_n;
  logic read_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select_n <= 1'b1;
      read_select_n <= 1'b1;
      read_return <= 1'b0;
    end else begin
      write_select_n <= ~wr_en;
      read_select_n <= ~rd_en;
      read_return <= ~read_select_n;
    end
  end

  // pin registers
  logic        write_clk;
  logic        read_clk;
  logic        return_clk;
  logic [8:0]  write_row;
  logic [31:0] write_data;
  logic [8:0]  read_row;

  ftdmx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ftdmx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ftdmx_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= wr_row;
    write_data <= wr_data;
  end

  always_ff @(posedge read_clk) begin
    read_row <= rd_row;
  end

  // macro
  logic [31:0] unused_port0_data;
  logic [31:0] read_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (write_select_n),
    .wmask0 (4'hF),
    .addr0  (write_row),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_row),
    .dout1  (read_data)
  );

  // The macro drives dout1 after the falling edge, so this register has half a cycle.
  always_ff @(posedge return_clk) begin
    rd_data <= read_data;
  end

  // no read and write of one row in a cycle
  assert property (@(posedge clk) disable iff (rst)
    !(!write_select_n && !read_select_n && write_row == read_row));

endmodule
