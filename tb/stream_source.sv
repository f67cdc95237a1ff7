// Network receiver model: drives queued beats on the AXI4-Stream
module stream_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         tvalid,
  input  logic         tready,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic [3:0]   tid,
  output logic [0:0]   tuser
);

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [3:0]   id;
    logic         user;
    int           index;
  } beat_t;

  beat_t queue[$];
  int pushed;
  int accepted;
  int cut_packets;
  bit mid_packet;
  int gap_percent = 0;
  int unsigned random_state = 32'h2468_ace1;

  // Acceptance times of marked beats, by index
  bit marked [int];
  realtime mark_time [int];

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tid = '0;
    tuser = '0;
    pushed = 0;
    accepted = 0;
    cut_packets = 0;
    mid_packet = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int push(logic [3:0] id, logic user, logic last, logic [15:0] keep, logic [127:0] data);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.id = id;
    beat.user = user;
    beat.index = pushed;
    queue.push_back(beat);
    pushed++;
    return beat.index;
  endfunction

  function automatic void mark(int index);
    marked[index] = 1'b1;
  endfunction

  // Drop every queued beat after the packet now on the bus
  function automatic void flush_after_packet();
    int keep_count;
    keep_count = 0;
    if (mid_packet || tvalid) begin
      while (keep_count < queue.size() && !queue[keep_count].last) begin
        keep_count++;
      end
      keep_count++;
    end
    while (queue.size() > keep_count) begin
      void'(queue.pop_back());
    end
  endfunction

  function automatic bit empty();
    return queue.size() == 0 && !tvalid;
  endfunction

  // The receiver shares rst_rx_n, so a reset ends the packet on the bus.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      if (mid_packet) begin
        cut_packets++;
        $display("%0.1f ns: receiver reset cuts the packet of beat %0d", $realtime, queue.size() != 0 ? queue[0].index : -1);
        while (queue.size() != 0 && !queue[0].last) begin
          void'(queue.pop_front());
        end
        if (queue.size() != 0) begin
          void'(queue.pop_front());
        end
      end
      mid_packet = 1'b0;
    end else begin
      bit present;
      present = tvalid;
      if (tvalid && tready) begin
        beat_t done_beat;
        done_beat = queue.pop_front();
        accepted++;
        mid_packet = !done_beat.last;
        if (marked.exists(done_beat.index)) begin
          mark_time[done_beat.index] = $realtime;
        end
        present = 1'b0;
      end

      if (!present) begin
        if (queue.size() != 0 && next_random() % 100 >= gap_percent) begin
          tvalid <= 1'b1;
          tdata <= queue[0].data;
          tkeep <= queue[0].keep;
          tlast <= queue[0].last;
          tid <= queue[0].id;
          tuser <= queue[0].user;
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
