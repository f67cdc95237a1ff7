// Frame buffer behind the DRAM controller's write port, with adjustable back-pressure
module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judging,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  typedef struct {
    logic [31:0] address;
    int          beats;
    int          number;
  } burst_t;

  typedef struct {
    int      number;
    longint  due;
  } response_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
  } beat_t;

  // Frame buffer and the bytes a case expects
  logic [7:0] frame [int unsigned];
  logic [7:0] expected [int unsigned];
  bit check_bytes = 1'b0;

  // Expected bursts, by lane, in issue order
  logic [31:0] lane_address [int][$];
  int lane_beats [int][$];
  bit check_bursts = 1'b0;

  // Back-pressure
  int aw_stall_percent = 0;
  int w_stall_percent = 0;
  int b_delay_max = 0;
  bit hold_responses = 1'b0;
  int stall_burst = -1;
  int stall_beat = 0;
  bit stalled;
  int error_burst = -1;
  logic [1:0] response_code [int];
  int response_limit = -1;
  int long_stall_percent = 0;
  bit aw_waits_for_w = 1'b0;
  bit beats_ahead;
  int aw_hold;
  int w_hold;
  int b_hold;

  // Counters
  burst_t address_queue[$];
  beat_t beat_queue[$];
  response_t response_queue[$];
  int beat_number;
  int bursts_accepted;
  int bursts_written;
  int responses_taken;
  int error_responses;
  realtime error_times [$];
  int errors;
  longint cycle;
  realtime last_write_time;
  int unsigned random_state = 32'h1357_9bdf;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    stalled = 1'b0;
    beat_number = 0;
    aw_hold = 0;
    w_hold = 0;
    b_hold = 0;
    bursts_accepted = 0;
    bursts_written = 0;
    responses_taken = 0;
    error_responses = 0;
    errors = 0;
    cycle = 0;
    last_write_time = 0.0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR frame buffer at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic int pick_length();
    return 16 + int'(next_random() % 80);
  endfunction

  function automatic bit stall(int percent);
    return percent != 0 && next_random() % 100 < percent;
  endfunction

  // Bursts of one lane come in order, so an address names its lane.
  function automatic void match_burst(logic [31:0] address, int beats);
    foreach (lane_address[lane]) begin
      if (lane_address[lane].size() != 0 && lane_address[lane][0] == address) begin
        if (lane_beats[lane][0] != beats) begin
          fail($sformatf("burst at %08h has %0d beats, expected %0d", address, beats, lane_beats[lane][0]));
        end
        void'(lane_address[lane].pop_front());
        void'(lane_beats[lane].pop_front());
        return;
      end
    end
    fail($sformatf("burst at %08h with %0d beats is not the next burst of any lane", address, beats));
  endfunction

  // The slave stays in reset until the block's first reset has acted, and
  // keeps no byte or count from before it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !judging) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      address_queue.delete();
      beat_queue.delete();
      response_queue.delete();
      beat_number = 0;
      stalled = 1'b0;
      if (!judging) begin
        frame.delete();
        bursts_accepted = 0;
        bursts_written = 0;
        responses_taken = 0;
        cycle = 0;
      end
    end else begin
      cycle++;

      // Long stalls fill the master's command and beat FIFOs
      if (long_stall_percent != 0 && next_random() % 100 < long_stall_percent) begin
        case (next_random() % 3)
          0: aw_hold = pick_length();
          1: w_hold = pick_length();
          default: b_hold = pick_length();
        endcase
      end
      aw_hold = aw_hold > 0 ? aw_hold - 1 : 0;
      w_hold = w_hold > 0 ? w_hold - 1 : 0;
      b_hold = b_hold > 0 ? b_hold - 1 : 0;

      // Address channel
      beats_ahead = beat_queue.size() != 0;
      if (awvalid && awready) begin
        burst_t burst;
        burst.address = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.number = bursts_accepted;
        address_queue.push_back(burst);
        bursts_accepted++;
        if (check_bursts) begin
          match_burst(awaddr, burst.beats);
        end
      end
      // With aw_waits_for_w the slave takes an address only once it has seen
      // data for it, which AXI4 allows: AWREADY waits for WVALID, or for a
      // beat already taken ahead of its address.
      awready <= aw_hold == 0 && !stall(aw_stall_percent) && (!aw_waits_for_w || wvalid || beats_ahead);

      // Data channel. AXI4 lets a beat come ahead of its burst's address, so
      // beats wait in order until their address has come.
      if (wvalid && wready) begin
        beat_t taken;
        taken.data = wdata;
        taken.strobe = wstrb;
        beat_queue.push_back(taken);
      end
      while (address_queue.size() != 0 && beat_queue.size() != 0) begin
        logic [31:0] base;
        base = address_queue[0].address + 32'(beat_number * 16);
        for (int i = 0; i < 16; i++) begin
          if (beat_queue[0].strobe[i]) begin
            logic [31:0] address;
            address = base + 32'(i);
            frame[address] = beat_queue[0].data[8 * i +: 8];
            last_write_time = $realtime;
            if (check_bytes && !expected.exists(address)) begin
              fail($sformatf("byte written at %08h, which the case never writes", address));
            end
          end
        end
        void'(beat_queue.pop_front());
        beat_number++;
        if (beat_number == address_queue[0].beats) begin
          response_t response;
          int delay;
          delay = b_delay_max == 0 ? 0 : int'(next_random() % (b_delay_max + 1));
          response.number = address_queue[0].number;
          response.due = cycle + delay;
          response_queue.push_back(response);
          void'(address_queue.pop_front());
          beat_number = 0;
          bursts_written++;
        end
      end
      if (stall_burst >= 0 && address_queue.size() != 0 && address_queue[0].number >= stall_burst
          && address_queue[0].beats >= stall_beat && beat_number == stall_beat - 1) begin
        stalled = 1'b1;
      end
      wready <= !stalled && w_hold == 0 && !stall(w_stall_percent);

      // Response channel, held high until taken. With response_limit set,
      // only that many responses are ever given.
      if (bvalid && bready) begin
        void'(response_queue.pop_front());
        responses_taken++;
        if (bresp[1]) begin
          realtime now;
          now = $realtime;
          error_responses++;
          error_times.push_back(now);
        end
      end
      if (!bvalid || bready) begin
        if (response_queue.size() != 0 && !hold_responses && b_hold == 0 && response_queue[0].due <= cycle
            && (response_limit < 0 || responses_taken < response_limit)) begin
          bvalid <= 1'b1;
          bresp <= response_answer(response_queue[0].number);
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

  function automatic logic [1:0] response_answer(int number);
    if (response_code.exists(number)) begin
      return response_code[number];
    end
    return number == error_burst ? 2'b10 : 2'b00;
  endfunction

  function automatic void clear_frame();
    frame.delete();
  endfunction

  function automatic int compare_frame(string name);
    int missing;
    int wrong;
    missing = 0;
    wrong = 0;
    foreach (expected[address]) begin
      if (!frame.exists(address)) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("%s: byte %08h never written (expected %02h)", name, address, expected[address]));
        end
      end else if (frame[address] !== expected[address]) begin
        wrong++;
        if (wrong <= 5) begin
          fail($sformatf("%s: byte %08h is %02h, expected %02h", name, address, frame[address], expected[address]));
        end
      end
    end
    if (missing != 0 || wrong != 0) begin
      fail($sformatf("%s: %0d of %0d bytes missing, %0d wrong", name, missing, expected.size(), wrong));
    end
    return missing + wrong;
  endfunction

  function automatic int bursts_left();
    int count;
    count = 0;
    foreach (lane_address[lane]) begin
      count += lane_address[lane].size();
    end
    return count;
  endfunction

  function automatic bit quiet();
    return address_queue.size() == 0 && beat_queue.size() == 0 && response_queue.size() == 0 && !bvalid && beat_number == 0;
  endfunction

endmodule
