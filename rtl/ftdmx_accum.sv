// Accumulator of the count stream. A beat taken in cycle n is registered with its read requests,
// which reach the banks in n + 1, and its old sums come back in n + 4, where the four counts are
// added (or written as they are in the first sweep) and the writes leave from registers in n + 5.
// In the last sweep every written sum is ORed into its channel's OR in n + 5, and busy stays high
// until then, so exponent0 is valid whenever busy is low.
module ftdmx_accum (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             beat_take,
  input  logic [63:0]      beat_data,
  input  logic [7:0]       beat_step,
  input  logic [1:0]       beat_group,
  input  logic             beat_first_sweep,
  input  logic             beat_last_sweep,
  input  logic             clear_or,

  input  logic [8*32-1:0]  bank_rd_data,

  output logic [7:0]       rd_en,
  output logic [8*9-1:0]   rd_row,
  output logic [7:0]       wr_en,
  output logic [8*9-1:0]   wr_row,
  output logic [8*32-1:0]  wr_data,

  output logic             busy,
  output logic [16*5-1:0]  exponent0
);

  // XOR of 1, 2, 3, 1, 2, 3, 1 selected by the address bits
  function automatic logic [1:0] bank_hash(input logic [6:0] address);
    logic [1:0] hash;
    hash = 2'd0;
    for (int i = 0; i < 7; i++) begin
      if (address[i]) begin
        hash = hash ^ 2'(i % 3 + 1);
      end
    end
    return hash;
  endfunction

  // e0 = max(0, h - 12) from bits 31:13 of the OR
  function automatic logic [4:0] initial_exponent(input logic [18:0] high_bits);
    logic [4:0] exponent;
    exponent = 5'd0;
    for (int i = 0; i < 19; i++) begin
      if (high_bits[i]) begin
        exponent = 5'(i + 1);
      end
    end
    return exponent;
  endfunction

  // pipeline valids
  logic beat_valid;
  logic order_valid;
  logic wait_valid;
  logic add_valid;
  logic write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      order_valid <= 1'b0;
      wait_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take;
      order_valid <= beat_valid;
      wait_valid <= order_valid;
      add_valid <= wait_valid;
      write_valid <= add_valid;
    end
  end

  assign busy = beat_valid | order_valid | wait_valid | add_valid | write_valid;

  // read requests, one register per bank
  logic read_load;
  logic read_clk;

  assign read_load = beat_take & ~beat_first_sweep;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        rd_en[b] <= 1'b0;
      end else begin
        rd_en[b] <= read_load & (beat_step[7] == b[2]);
      end
    end
  end

  ftdmx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int b = 0; b < 8; b++) begin
      rd_row[9*b +: 9] <= {beat_group, beat_step[6:0]};
    end
  end

  // beat register
  logic        beat_clk;
  logic [63:0] beat_counts;
  logic [7:0]  beat_address;
  logic [1:0]  beat_channel_group;
  logic        beat_first;
  logic        beat_last;

  ftdmx_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_counts <= beat_data;
    beat_address <= beat_step;
    beat_channel_group <= beat_group;
    beat_first <= beat_first_sweep;
    beat_last <= beat_last_sweep;
  end

  // counts in bank order
  // Position k of a bank half holds channel k ^ hash, so the adders line up with the banks.
  logic [1:0]  beat_hash;
  logic [63:0] beat_ordered;

  assign beat_hash = bank_hash(beat_address[6:0]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_ordered[16*k +: 16] = beat_counts[16*(k ^ int'(beat_hash)) +: 16];
    end
  end

  // delay to the read data
  logic        order_clk;
  logic        wait_clk;
  logic        add_clk;
  logic [63:0] order_counts;
  logic [7:0]  order_address;
  logic [1:0]  order_group;
  logic [1:0]  order_hash;
  logic        order_first;
  logic        order_last;
  logic [63:0] wait_counts;
  logic [7:0]  wait_address;
  logic [1:0]  wait_group;
  logic [1:0]  wait_hash;
  logic        wait_first;
  logic        wait_last;
  logic [63:0] add_counts;
  logic [7:0]  add_address;
  logic [1:0]  add_group;
  logic [1:0]  add_hash;
  logic        add_first;
  logic        add_last;

  ftdmx_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  ftdmx_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (order_valid),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  ftdmx_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (wait_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge order_clk) begin
    order_counts <= beat_ordered;
    order_address <= beat_address;
    order_group <= beat_channel_group;
    order_hash <= beat_hash;
    order_first <= beat_first;
    order_last <= beat_last;
  end

  always_ff @(posedge wait_clk) begin
    wait_counts <= order_counts;
    wait_address <= order_address;
    wait_group <= order_group;
    wait_hash <= order_hash;
    wait_first <= order_first;
    wait_last <= order_last;
  end

  always_ff @(posedge add_clk) begin
    add_counts <= wait_counts;
    add_address <= wait_address;
    add_group <= wait_group;
    add_hash <= wait_hash;
    add_first <= wait_first;
    add_last <= wait_last;
  end

  // adders
  // The first sweep ignores the read registers, which hold whatever the banks returned last.
  logic [4*32-1:0] old_sums;
  logic [4*32-1:0] sums;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (add_first) begin
        old_sums[32*k +: 32] = 32'd0;
      end else if (add_address[7]) begin
        old_sums[32*k +: 32] = bank_rd_data[32*(k + 4) +: 32];
      end else begin
        old_sums[32*k +: 32] = bank_rd_data[32*k +: 32];
      end
      sums[32*k +: 32] = old_sums[32*k +: 32] + {16'd0, add_counts[16*k +: 16]};
    end
  end

  // write requests, one register per bank
  logic       lower_load;
  logic       upper_load;
  logic       lower_clk;
  logic       upper_clk;
  logic       write_clk;
  logic [1:0] write_group;
  logic [1:0] write_hash;
  logic       write_upper;
  logic       write_last;

  assign lower_load = add_valid & ~add_address[7];
  assign upper_load = add_valid & add_address[7];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        wr_en[b] <= 1'b0;
      end else begin
        wr_en[b] <= add_valid & (add_address[7] == b[2]);
      end
    end
  end

  ftdmx_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_load),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  ftdmx_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_load),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  ftdmx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  logic [4*9-1:0]  lower_rows;
  logic [4*32-1:0] lower_sums;
  logic [4*9-1:0]  upper_rows;
  logic [4*32-1:0] upper_sums;

  always_ff @(posedge lower_clk) begin
    for (int k = 0; k < 4; k++) begin
      lower_rows[9*k +: 9] <= {add_group, add_address[6:0]};
    end
    lower_sums <= sums;
  end

  always_ff @(posedge upper_clk) begin
    for (int k = 0; k < 4; k++) begin
      upper_rows[9*k +: 9] <= {add_group, add_address[6:0]};
    end
    upper_sums <= sums;
  end

  assign wr_row = {upper_rows, lower_rows};
  assign wr_data = {upper_sums, lower_sums};

  always_ff @(posedge write_clk) begin
    write_group <= add_group;
    write_hash <= add_hash;
    write_upper <= add_address[7];
    write_last <= add_last;
  end

  // per-channel OR of the last sweep
  // Only bits 31:13 can raise e0, so the lower bits are not kept.
  logic [4*19-1:0]  written_high;
  logic [16*19-1:0] channel_or;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      int bank;
      bank = 4 * int'(write_upper) + (i ^ int'(write_hash));
      written_high[19*i +: 19] = wr_data[32*bank + 13 +: 19];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst || clear_or) begin
        channel_or[19*c +: 19] <= 19'd0;
      end else if (write_valid && write_last && write_group == 2'(c / 4)) begin
        channel_or[19*c +: 19] <= channel_or[19*c +: 19] | written_high[19*(c % 4) +: 19];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      exponent0[5*c +: 5] = initial_exponent(channel_or[19*c +: 19]);
    end
  end

endmodule
