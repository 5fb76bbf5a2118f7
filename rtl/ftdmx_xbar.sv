// Crossbar between the eight frame banks and the lanes. Each lane operand takes one bank's
// read register through an 8:1 select, each bank's write port takes one lane result or the
// accumulator, and the read requests of the sequencer and the accumulator are merged.
// The bank map keeps every source on its own bank, which the assertions check.
module ftdmx_xbar #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // read data to the lanes
  input  logic [8*32-1:0]       bank_rd_data,
  input  logic [LANES-1:0]      operand_valid,
  input  logic [2*LANES*3-1:0]  operand_select,
  output logic [2*LANES*32-1:0] operand_data,

  // read requests
  input  logic [7:0]            seq_rd_en,
  input  logic [8*9-1:0]        seq_rd_row,
  input  logic [7:0]            acc_rd_en,
  input  logic [8*9-1:0]        acc_rd_row,
  output logic [7:0]            bank_rd_en,
  output logic [8*9-1:0]        bank_rd_row,

  // lane results and accumulator writes
  input  logic [LANES-1:0]      lane_wr_valid,
  input  logic [LANES*3-1:0]    lane_wr_bank_a,
  input  logic [LANES*9-1:0]    lane_wr_row_a,
  input  logic [LANES*32-1:0]   lane_wr_data_a,
  input  logic [LANES*3-1:0]    lane_wr_bank_b,
  input  logic [LANES*9-1:0]    lane_wr_row_b,
  input  logic [LANES*32-1:0]   lane_wr_data_b,
  input  logic [7:0]            acc_wr_en,
  input  logic [8*9-1:0]        acc_wr_row,
  input  logic [8*32-1:0]       acc_wr_data,
  output logic [7:0]            bank_wr_en,
  output logic [8*9-1:0]        bank_wr_row,
  output logic [8*32-1:0]       bank_wr_data
);

  localparam int OPERANDS = 2 * LANES;

  // read select
  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      operand_data[32 * o +: 32] = bank_rd_data[32 * operand_select[3 * o +: 3] +: 32];
    end
  end

  // read request merge
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_rd_en[b] = seq_rd_en[b] | acc_rd_en[b];
      bank_rd_row[9 * b +: 9] = seq_rd_en[b] ? seq_rd_row[9 * b +: 9] : acc_rd_row[9 * b +: 9];
    end
  end

  // write select, as an AND-OR over the sources of each bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_wr_en[b] = acc_wr_en[b];
      bank_wr_row[9 * b +: 9] = acc_wr_en[b] ? acc_wr_row[9 * b +: 9] : 9'd0;
      bank_wr_data[32 * b +: 32] = acc_wr_en[b] ? acc_wr_data[32 * b +: 32] : 32'd0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_wr_valid[l] && lane_wr_bank_a[3 * l +: 3] == 3'(b)) begin
          bank_wr_en[b] = 1'b1;
          bank_wr_row[9 * b +: 9] = bank_wr_row[9 * b +: 9] | lane_wr_row_a[9 * l +: 9];
          bank_wr_data[32 * b +: 32] = bank_wr_data[32 * b +: 32] | lane_wr_data_a[32 * l +: 32];
        end
        if (lane_wr_valid[l] && lane_wr_bank_b[3 * l +: 3] == 3'(b)) begin
          bank_wr_en[b] = 1'b1;
          bank_wr_row[9 * b +: 9] = bank_wr_row[9 * b +: 9] | lane_wr_row_b[9 * l +: 9];
          bank_wr_data[32 * b +: 32] = bank_wr_data[32 * b +: 32] | lane_wr_data_b[32 * l +: 32];
        end
      end
    end
  end

  // checks

  logic [7:0] read_hits [OPERANDS];
  logic       read_clash;
  logic       write_clash;
  logic [3:0] writers;

  always_comb begin
    read_clash = 1'b0;
    for (int o = 0; o < OPERANDS; o++) begin
      read_hits[o] = operand_valid[o / 2] ? 8'd1 << operand_select[3 * o +: 3] : 8'd0;
      for (int p = 0; p < o; p++) begin
        read_clash = read_clash | (|(read_hits[o] & read_hits[p]));
      end
    end
  end

  always_comb begin
    write_clash = 1'b0;
    for (int b = 0; b < 8; b++) begin
      writers = {3'd0, acc_wr_en[b]};
      for (int l = 0; l < LANES; l++) begin
        writers = writers + {3'd0, lane_wr_valid[l] && lane_wr_bank_a[3 * l +: 3] == 3'(b)};
        writers = writers + {3'd0, lane_wr_valid[l] && lane_wr_bank_b[3 * l +: 3] == 3'(b)};
      end
      write_clash = write_clash | (writers > 4'd1);
    end
  end

  assert property (@(posedge clk) disable iff (rst) !read_clash);
  assert property (@(posedge clk) disable iff (rst) (seq_rd_en & acc_rd_en) == 8'd0);
  assert property (@(posedge clk) disable iff (rst) !write_clash);

endmodule
