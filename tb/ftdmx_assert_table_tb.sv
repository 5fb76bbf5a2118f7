// Table wrapper driven against its port check

module ftdmx_assert_table_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic        p0_en = 1'b0;
  logic        p0_we = 1'b0;
  logic [7:0]  p0_addr = '0;
  logic [31:0] p0_wdata = '0;
  logic [31:0] p0_rdata;
  logic        p1_en = 1'b0;
  logic [7:0]  p1_addr = '0;
  logic [31:0] p1_rdata;

  ftdmx_table dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .p0_en    (p0_en),
    .p0_we    (p0_we),
    .p0_mask  (4'hF),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (p0_rdata),
    .p1_en    (p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (p1_rdata)
  );

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic idle();
    p0_en = 1'b0;
    p0_we = 1'b0;
    p1_en = 1'b0;
  endtask

  initial begin
    cycles(4);
    rst = 1'b0;
    cycles(2);

    // legal traffic: a write, then its entry read on port 1, then a write beside a read of another entry
    p0_en = 1'b1;
    p0_we = 1'b1;
    p0_addr = 8'd32;
    p0_wdata = 32'h7FFF_0000;
    cycles(1);
    idle();
    p1_en = 1'b1;
    p1_addr = 8'd32;
    cycles(1);
    idle();
    p0_en = 1'b1;
    p0_we = 1'b1;
    p0_addr = 8'd33;
    p1_en = 1'b1;
    p1_addr = 8'd32;
    cycles(1);
    idle();
    cycles(4);

    // write and read of one entry in the same cycle
    $display("assert table same_row: bad input at %0t", $time);
    p0_en = 1'b1;
    p0_we = 1'b1;
    p0_addr = 8'd40;
    p1_en = 1'b1;
    p1_addr = 8'd40;
    cycles(1);
    idle();
    cycles(4);

    $display("assert table same_row: bench ended at %0t", $time);
    $finish;
  end

endmodule
