// Count-stream source of the ftdmx testbench

module ftdmx_tb_source (
  input  logic        core_clk,
  input  int unsigned cycle,

  output logic [63:0] cnt_data,
  output logic        cnt_valid,
  input  logic        cnt_ready
);

  localparam int unsigned HELD = 32'hFFFF_FFFF;

  typedef struct {
    logic [63:0] data;
    int unsigned release_cycle;
    bit          last;
  } beat_t;

  beat_t queue[$];

  int unsigned accepted = 0;
  int unsigned last_accept_cycle = 0;
  int unsigned frame_last_cycle = 0;

  // percent of cycles left idle, never more than two in a row
  int throttle = 0;
  int idle_run = 0;

  initial begin
    cnt_data = '0;
    cnt_valid = 1'b0;
  end

  function automatic void push(input logic [63:0] data, input int unsigned release_cycle, input bit last);
    beat_t beat;
    beat.data = data;
    beat.release_cycle = release_cycle;
    beat.last = last;
    queue.push_back(beat);
  endfunction

  function automatic void release_held(input int unsigned at_cycle);
    foreach (queue[i])
      if (queue[i].release_cycle == HELD)
        queue[i].release_cycle = at_cycle;
  endfunction

  // forgets every beat not yet on the port
  function automatic void drop_pending();
    while (queue.size() > (cnt_valid ? 1 : 0))
      void'(queue.pop_back());
  endfunction

  function automatic int unsigned pending();
    return queue.size();
  endfunction

  always @(posedge core_clk) begin
    bit hold;

    if (cnt_valid && cnt_ready) begin
      accepted <= accepted + 1;
      last_accept_cycle <= cycle;
      if (queue[0].last)
        frame_last_cycle <= cycle;
      void'(queue.pop_front());
    end

    // a beat on the port stays until it moves
    hold = cnt_valid && !cnt_ready;
    if (!hold) begin
      if (queue.size() != 0 && queue[0].release_cycle != HELD && queue[0].release_cycle <= cycle + 1
          && !(throttle > 0 && idle_run < 2 && $urandom_range(99) < throttle)) begin
        cnt_valid <= 1'b1;
        cnt_data <= queue[0].data;
        idle_run <= 0;
      end else begin
        cnt_valid <= 1'b0;
        idle_run <= idle_run + 1;
      end
    end
  end

endmodule
