// Frame bank wrapper driven against its port checks (+case=write_read or same_row)

module ftdmx_assert_bank_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic        wr_en = 1'b0;
  logic [8:0]  wr_row = '0;
  logic [31:0] wr_data = '0;
  logic        rd0_en = 1'b0;
  logic [8:0]  rd0_row = '0;
  logic [31:0] rd0_data;
  logic        rd1_en = 1'b0;
  logic [8:0]  rd1_row = '0;
  logic [31:0] rd1_data;

  ftdmx_bank dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .wr_en    (wr_en),
    .wr_row   (wr_row),
    .wr_data  (wr_data),
    .rd0_en   (rd0_en),
    .rd0_row  (rd0_row),
    .rd0_data (rd0_data),
    .rd1_en   (rd1_en),
    .rd1_row  (rd1_row),
    .rd1_data (rd1_data)
  );

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic idle();
    wr_en = 1'b0;
    rd0_en = 1'b0;
    rd1_en = 1'b0;
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name))
      $fatal(1, "no +case given");
    cycles(4);
    rst = 1'b0;
    cycles(2);

    // legal traffic: a write, its row read back on both ports, and a write beside a read of another row
    wr_en = 1'b1;
    wr_row = 9'd5;
    wr_data = 32'h1234_5678;
    cycles(1);
    idle();
    rd0_en = 1'b1;
    rd0_row = 9'd5;
    rd1_en = 1'b1;
    rd1_row = 9'd5;
    cycles(1);
    idle();
    wr_en = 1'b1;
    wr_row = 9'd6;
    rd1_en = 1'b1;
    rd1_row = 9'd5;
    cycles(1);
    idle();
    cycles(4);

    $display("assert bank %s: bad input at %0t", name, $time);
    case (name)
      "write_read": begin
        wr_en = 1'b1;
        wr_row = 9'd7;
        rd0_en = 1'b1;
        rd0_row = 9'd8;
      end
      "same_row": begin
        wr_en = 1'b1;
        wr_row = 9'd7;
        rd1_en = 1'b1;
        rd1_row = 9'd7;
      end
      default: $fatal(1, "no case named %s", name);
    endcase
    cycles(1);
    idle();
    cycles(4);

    $display("assert bank %s: bench ended at %0t", name, $time);
    $finish;
  end

endmodule
