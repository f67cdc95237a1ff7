// Unit testbench of the AXI write master: back-pressure on every channel with
// protocol checks, then a clk_core reset alone mid-burst, clears of the error
// flag in each cycle around an error, a clk_mem reset alone at beat 5 with
// WREADY low, and slaves that give AWREADY only after write data
`timescale 1ns/1ps
module axi_write_master_tb;

  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  real  mem_phase = 3.1;

  always #6.349 clk_core = ~clk_core;

  initial begin
    void'($value$plusargs("mem_phase=%f", mem_phase));
    #(mem_phase);
    forever #8.0 clk_mem = ~clk_mem;
  end

  // Reset synchronizers and flags with the specification's edge counts:
  // internal resets at D + 1 (12 and 6), each side's own view of its pin at
  // the second edge, the clk_mem flag in clk_core at the fifth edge and the
  // clk_core flag in clk_mem at the fourth
  logic core_int_n;
  logic core_seen_n;
  logic mem_int_n;
  logic mem_port_n;
  logic mem_seen_n;
  logic mem_flag_n;
  logic core_flag_n;
  logic core_rst_n;
  logic core_reset_seen;
  logic mem_reset_seen;
  logic mem_in_reset;
  logic core_in_reset_mem;

  reset_sync #(.DELAY(12)) u_reset_core (.clk(clk_core), .rst_pin_n(rst_core_n), .scan_mode(1'b0), .rst_n(core_int_n));
  reset_sync #(.DELAY(1)) u_seen_core (.clk(clk_core), .rst_pin_n(rst_core_n), .scan_mode(1'b0), .rst_n(core_seen_n));
  reset_sync #(.DELAY(6)) u_reset_mem (.clk(clk_mem), .rst_pin_n(rst_mem_n), .scan_mode(1'b0), .rst_n(mem_int_n));
  reset_sync #(.DELAY(0)) u_reset_mem_port (.clk(clk_mem), .rst_pin_n(rst_mem_n), .scan_mode(1'b0), .rst_n(mem_port_n));
  reset_sync #(.DELAY(1)) u_seen_mem (.clk(clk_mem), .rst_pin_n(rst_mem_n), .scan_mode(1'b0), .rst_n(mem_seen_n));
  reset_sync #(.DELAY(5)) u_flag_mem_in_core (.clk(clk_core), .rst_pin_n(rst_mem_n), .scan_mode(1'b0), .rst_n(mem_flag_n));
  reset_sync #(.DELAY(3)) u_flag_core_in_mem (.clk(clk_mem), .rst_pin_n(rst_core_n), .scan_mode(1'b0), .rst_n(core_flag_n));

  assign core_rst_n = core_int_n & mem_flag_n;
  assign core_reset_seen = ~core_seen_n;
  assign mem_reset_seen = ~mem_seen_n;
  assign mem_in_reset = ~mem_flag_n;
  assign core_in_reset_mem = ~core_flag_n;

  // Device under test
  logic         cmd_valid;
  logic         cmd_ready;
  logic [31:0]  cmd_address;
  logic [4:0]   cmd_beats;
  logic         wd_valid;
  logic         wd_ready;
  logic [127:0] wd_data;
  logic [15:0]  wd_strobe;
  logic         wd_last;
  logic [7:0]   completed_count;
  logic         axi_error;
  logic         error_clear = 1'b0;
  logic         awvalid;
  logic         awready;
  logic [31:0]  awaddr;
  logic [7:0]   awlen;
  logic         wvalid;
  logic         wready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         bvalid;
  logic         bready;
  logic [1:0]   bresp;

  axi_write_master u_dut (
    .scan_en           (1'b0),
    .clk_output        (clk_core),
    .core_rst_n        (core_rst_n),
    .error_rst_n       (core_int_n),
    .core_reset_seen   (core_reset_seen),
    .clk_core          (clk_core),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_address       (cmd_address),
    .cmd_beats         (cmd_beats),
    .wd_valid          (wd_valid),
    .wd_ready          (wd_ready),
    .wd_data           (wd_data),
    .wd_strobe         (wd_strobe),
    .wd_last           (wd_last),
    .completed_count   (completed_count),
    .axi_error         (axi_error),
    .error_clear       (error_clear),
    .clk_mem           (clk_mem),
    .mem_rst_n         (mem_int_n),
    .mem_port_rst_n    (mem_port_n),
    .mem_reset_seen    (mem_reset_seen),
    .core_in_reset_mem (core_in_reset_mem),
    .m_axi_awvalid     (awvalid),
    .m_axi_awready     (awready),
    .m_axi_awaddr      (awaddr),
    .m_axi_awlen       (awlen),
    .m_axi_wvalid      (wvalid),
    .m_axi_wready      (wready),
    .m_axi_wdata       (wdata),
    .m_axi_wstrb       (wstrb),
    .m_axi_wlast       (wlast),
    .m_axi_bvalid      (bvalid),
    .m_axi_bready      (bready),
    .m_axi_bresp       (bresp)
  );

  int errors = 0;

  function automatic logic [7:0] pattern(input int unsigned address);
    return 8'((address * 7) ^ (address >> 8) ^ 8'h5a);
  endfunction

  // Bursts: one per 256-byte block, in order, from a random 16-byte offset
  // to at most the block's end, with a random tail
  localparam int BURSTS = 720;

  int unsigned burst_address [BURSTS];
  int          burst_beats [BURSTS];
  int          burst_tail [BURSTS];
  bit          burst_touched [BURSTS];
  bit          burst_answered [BURSTS];
  logic [1:0]  burst_response [BURSTS];
  int          limit = 0;

  initial begin
    for (int i = 0; i < BURSTS; i++) begin
      int offset;
      offset = ($urandom % 3 == 0) ? int'($urandom % 16) : 0;
      burst_address[i] = 32'h8000_0000 + 256 * i + 16 * offset;
      burst_beats[i] = 1 + int'($urandom % (16 - offset));
      burst_tail[i] = 1 + ($urandom % 16);
      burst_response[i] = (i == 40) ? 2'b10 : (i == 120) ? 2'b11 : 2'(($urandom % 2) != 0);
    end
  end

  function automatic int burst_of(input int unsigned address);
    return int'((address - 32'h8000_0000) >> 8);
  endfunction

  // clk_core side, as the mosaic writer drives it: a command, then its beats.
  // A reset of either side abandons the burst whose command went in.
  int  next_burst = 0;
  int  beat = 0;
  bit  command_in = 1'b0;
  int  command_percent = 60;
  int  data_percent = 70;
  int  pushed = 0;
  int  since_reset = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      since_reset = 0;
      if (command_in) begin
        next_burst++;
      end
      command_in = 1'b0;
      beat = 0;
      cmd_valid <= 1'b0;
      wd_valid <= 1'b0;
      if (cmd_ready || wd_ready) begin
        $display("ERROR burst FIFO ready during reset at %0t", $time);
        errors++;
      end
    end else begin
      // The writer keeps its valids up, and the master must refuse them
      if (core_reset_seen && (cmd_ready || wd_ready || u_dut.u_command_fifo.write_accept
                              || u_dut.u_beat_fifo.write_accept)) begin
        $display("ERROR burst FIFO push after clk_core saw its reset at %0t", $time);
        errors++;
      end
      since_reset++;
      if (cmd_valid && cmd_ready) begin
        command_in = 1'b1;
        pushed++;
      end
      if (since_reset == 3 && !command_in && next_burst < limit) begin
        $display("ERROR command offered from the first cycle after reset not taken by the second at %0t", $time);
        errors++;
      end
      if (wd_valid && wd_ready) begin
        beat++;
        if (beat == burst_beats[next_burst]) begin
          next_burst++;
          beat = 0;
          command_in = 1'b0;
        end
      end

      // Both valids stay up once the reset is seen, to show that nothing enters
      cmd_valid <= core_reset_seen || (!command_in && next_burst < limit
                                       && (since_reset < 3 || ($urandom % 100) < command_percent));
      cmd_address <= burst_address[next_burst];
      cmd_beats <= 5'(burst_beats[next_burst]);

      wd_valid <= core_reset_seen || (command_in && ($urandom % 100) < data_percent);
      wd_last <= (beat == burst_beats[next_burst] - 1);
      wd_strobe <= (beat == burst_beats[next_burst] - 1) ? 16'((32'd1 << burst_tail[next_burst]) - 1) : 16'hffff;
      for (int i = 0; i < 16; i++) begin
        wd_data[8 * i +: 8] <= pattern(burst_address[next_burst] + 16 * beat + i);
      end
    end
  end

  // AXI slave with its own reset on rst_mem_n (ARESETn). Write data may
  // come before its address, so W beats wait in order for their AW.
  typedef struct {
    int unsigned address;
    int          length;
  } address_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } data_beat_t;

  // AWREADY modes: random, after WVALID of the burst offered, after its WLAST
  typedef enum {
    AW_RANDOM,
    AW_AFTER_WVALID,
    AW_AFTER_WLAST
  } aw_mode_t;

  address_t    accepted [$];
  data_beat_t  data_beats [$];
  aw_mode_t    aw_mode = AW_RANDOM;
  int          addresses_taken = 0;
  int          data_bursts_taken = 0;
  int          data_bursts_seen = 0;
  int          w_beat = 0;
  int          last_aw_index = -1;
  int          early_beats = 0;
  int          responses [$];
  longint      response_due [$];
  int          slave_beat = 0;
  logic [7:0]  memory [int unsigned];
  int          aw_percent = 50;
  int          w_percent = 60;
  int          b_delay = 30;
  int          first_new = 0;
  int          old_open = 0;
  int          zero_beats = 0;
  int          responses_sent = 0;
  bit          hold_wready = 1'b0;
  bit          hold_awready = 1'b0;
  bit          hold_bvalid = 1'b0;
  bit          send_bvalid = 1'b0;

  // Previous cycle, for the stability rules
  logic         last_awvalid = 1'b0;
  logic         last_awready;
  logic [31:0]  last_awaddr;
  logic [7:0]   last_awlen;
  logic         last_wvalid = 1'b0;
  logic         last_wready;
  logic [127:0] last_wdata;
  logic [15:0]  last_wstrb;
  logic         last_wlast;

  always @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      accepted.delete();
      data_beats.delete();
      responses.delete();
      response_due.delete();
      slave_beat = 0;
      w_beat = 0;
      addresses_taken = 0;
      data_bursts_taken = 0;
      data_bursts_seen = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      last_awvalid = 1'b0;
      last_wvalid = 1'b0;
    end else begin
      // Valid and payload hold until the handshake
      if (last_awvalid && !last_awready && (!awvalid || awaddr != last_awaddr || awlen != last_awlen)) begin
        $display("ERROR AW changed before AWREADY at %0t", $time);
        errors++;
      end
      if (last_wvalid && !last_wready
          && (!wvalid || wdata != last_wdata || wstrb != last_wstrb || wlast != last_wlast)) begin
        $display("ERROR W changed before WREADY at %0t", $time);
        errors++;
      end

      // Write data of a burst goes out only once its address is offered
      if (wvalid && data_bursts_taken >= addresses_taken + int'(awvalid)) begin
        $display("ERROR WVALID for burst %0d after the reset with only %0d addresses offered at %0t", data_bursts_taken,
                 addresses_taken + int'(awvalid), $time);
        errors++;
      end

      if (awvalid && awready) begin
        address_t item;
        int       index;
        item.address = awaddr;
        item.length = int'(awlen);
        index = burst_of(awaddr);
        if (awaddr != burst_address[index] || int'(awaddr[7:4]) + int'(awlen) > 15 || index < 0 || index >= BURSTS
            || awlen != 8'(burst_beats[index] - 1)) begin
          $display("ERROR AW at %h with length %0d at %0t", awaddr, awlen, $time);
          errors++;
        end
        if (index >= first_new && old_open > 0) begin
          $display("ERROR new burst %0d addressed while %0d old bursts are open at %0t", index, old_open, $time);
          errors++;
        end
        if (index <= last_aw_index) begin
          $display("ERROR burst %0d addressed after burst %0d at %0t", index, last_aw_index, $time);
          errors++;
        end
        last_aw_index = index;
        accepted.push_back(item);
        addresses_taken++;
      end

      // WVALID seen for the burst on the W channel, counted in bursts
      if (wvalid && data_bursts_seen < data_bursts_taken + 1) begin
        data_bursts_seen = data_bursts_taken + 1;
      end

      if (wvalid && wready) begin
        data_beat_t data_beat;
        if (wstrb == 16'd0) begin
          zero_beats++;
          if (wdata != 128'd0) begin
            $display("ERROR beat with no strobes carries data at %0t", $time);
            errors++;
          end
        end
        data_beat.data = wdata;
        data_beat.strobe = wstrb;
        data_beat.last = wlast;
        data_beats.push_back(data_beat);
        if (wlast) begin
          data_bursts_taken++;
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end

      // Beats against their bursts, in address order
      while (accepted.size() > 0 && data_beats.size() > 0) begin
        address_t    item;
        data_beat_t  data_beat;
        int          index;
        logic [15:0] strobe;
        item = accepted[0];
        data_beat = data_beats.pop_front();
        index = burst_of(item.address);
        strobe = (slave_beat == item.length) ? 16'((32'd1 << burst_tail[index]) - 1) : 16'hffff;
        if (data_beat.last != (slave_beat == item.length)) begin
          $display("ERROR WLAST %b on beat %0d of a %0d-beat burst at %h", data_beat.last, slave_beat, item.length + 1,
                   item.address);
          errors++;
        end
        if (data_beat.strobe != strobe && !(data_beat.strobe == 16'd0 && burst_touched[index])) begin
          $display("ERROR strobes %h on beat %0d of burst %0d, expected %h at %0t", data_beat.strobe, slave_beat, index,
                   strobe, $time);
          errors++;
        end
        for (int i = 0; i < 16; i++) begin
          int unsigned address;
          address = item.address + 16 * slave_beat + i;
          if (data_beat.strobe[i]) begin
            if (data_beat.data[8 * i +: 8] != pattern(address)) begin
              $display("ERROR byte %h is %h, expected %h", address, data_beat.data[8 * i +: 8], pattern(address));
              errors++;
            end
            memory[address] = data_beat.data[8 * i +: 8];
          end
        end
        if (slave_beat == item.length) begin
          void'(accepted.pop_front());
          slave_beat = 0;
          responses.push_back(index);
          response_due.push_back($time + 16 * longint'($urandom % b_delay));
        end else begin
          slave_beat++;
        end
      end
      if (wvalid && wready && data_beats.size() > 0) begin
        early_beats++;
      end

      if (bvalid && bready) begin
        if (responses[0] < first_new) begin
          old_open--;
        end
        burst_answered[responses[0]] = 1'b1;
        void'(responses.pop_front());
        void'(response_due.pop_front());
        responses_sent++;
      end

      if ((!bvalid || bready) && responses.size() > 0 && response_due[0] <= $time && !hold_bvalid
          && (send_bvalid || ($urandom % 4) != 0)) begin
        bvalid <= 1'b1;
        bresp <= burst_response[responses[0]];
      end else if (bready) begin
        bvalid <= 1'b0;
      end

      case (aw_mode)
        AW_AFTER_WVALID: awready <= !hold_awready && data_bursts_seen > addresses_taken;
        AW_AFTER_WLAST:  awready <= !hold_awready && data_bursts_taken > addresses_taken;
        default:         awready <= !hold_awready && ($urandom % 100) < aw_percent;
      endcase
      wready <= !hold_wready && ($urandom % 100) < w_percent;
      last_awvalid = awvalid;
      last_awready = awready;
      last_awaddr = awaddr;
      last_awlen = awlen;
      last_wvalid = wvalid;
      last_wready = wready;
      last_wdata = wdata;
      last_wstrb = wstrb;
      last_wlast = wlast;
    end

    // A side that has seen its own reset pin moves no FIFO pointer
    if (mem_reset_seen && (u_dut.u_command_fifo.read_accept || u_dut.u_beat_fifo.read_accept)) begin
      $display("ERROR burst FIFO read after clk_mem saw its reset at %0t", $time);
      errors++;
    end

    // No transfer while the logic behind the port is in reset
    if (!mem_port_n && (awvalid || wvalid || bready)) begin
      $display("ERROR AXI valid or ready during the port reset at %0t", $time);
      errors++;
    end
    if (!mem_int_n && bready) begin
      $display("ERROR BREADY high during the clk_mem reset at %0t", $time);
      errors++;
    end
  end

  // The flag against its cycle rule: set by the synchronized pulse, kept
  // until a clear, and reset by the core reset alone
  logic flag_model = 1'b0;
  int   same_cycle_clears = 0;

  always @(posedge clk_core or negedge core_int_n) begin
    if (!core_int_n) begin
      flag_model <= 1'b0;
    end else begin
      flag_model <= u_dut.error_synced | (flag_model & ~error_clear);
      if (error_clear && u_dut.error_synced) begin
        same_cycle_clears++;
      end
    end
  end

  always @(negedge clk_core) begin
    if (core_int_n !== 1'bx && axi_error !== flag_model) begin
      $display("ERROR axi_error is %b, expected %b at %0t", axi_error, flag_model, $time);
      errors++;
    end
  end

  // The clk_mem pulse is high for one cycle, two edges after each error
  // response, while no reset or drain is under way
  logic [1:0] error_due = 2'b00;
  bit         pulse_check = 1'b0;
  int         pulses_checked = 0;
  int         dropped_errors = 0;

  always @(posedge clk_mem) begin
    if (pulse_check) begin
      if (u_dut.error_seen !== error_due[1]) begin
        $display("ERROR clk_mem error pulse is %b, expected %b at %0t", u_dut.error_seen, error_due[1], $time);
        errors++;
      end
      if (error_due[1]) begin
        pulses_checked++;
      end
    end
    error_due <= {error_due[0], bvalid && bready && bresp[1]};
    if (bvalid && bready && bresp[1] && core_int_n && u_dut.draining) begin
      dropped_errors++;
    end
  end

  // Helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_done(input string what, input int expected_count);
    int cycles;
    cycles = 0;
    while ((next_burst < limit || accepted.size() > 0 || data_beats.size() > 0 || responses.size() > 0
            || completed_count != 8'(expected_count)) && cycles < 200000) begin
      @(posedge clk_core);
      cycles++;
    end
    wait_core(20);
    if (completed_count != 8'(expected_count)) begin
      $display("ERROR %s: completed count %0d, expected %0d (burst %0d of %0d)", what, completed_count,
               expected_count, next_burst, limit);
      errors++;
    end
  endtask

  // Data lost for certain: when clk_core stops taking beats, a burst that
  // was offered on AW still has beats to push, so the drain must send them
  // without strobes
  bit lost_for_certain = 1'b0;

  function automatic bit offered(input int index);
    bit found;
    found = awvalid && burst_of(awaddr) == index;
    foreach (accepted[i]) begin
      found |= burst_of(accepted[i].address) == index;
    end
    return found;
  endfunction

  always @(posedge core_reset_seen) begin
    lost_for_certain = command_in && beat < burst_beats[next_burst] && offered(next_burst);
  end

  // Bursts that a reset may cut short: every one not yet answered
  task automatic mark_touched();
    for (int i = 0; i <= next_burst && i < BURSTS; i++) begin
      if (!burst_answered[i]) begin
        burst_touched[i] = 1'b1;
      end
    end
  endtask

  // A clk_core reset alone, held for its minimum of 16 periods
  task automatic core_reset_alone(input bit address_only, input int new_limit);
    int start;
    int tries;
    int after_reset;
    int dropped_start;

    aw_percent = address_only ? 20 : 90;
    w_percent = address_only ? 60 : 15;
    b_delay = address_only ? 1 : 60;
    command_percent = address_only ? 2 : 60;
    limit = new_limit;
    tries = 0;
    do begin
      @(negedge clk_mem);
      tries++;
      if (address_only) begin
        hold_awready = awvalid && accepted.size() == 0 && responses.size() == 0 && !bvalid;
      end else begin
        hold_awready = awvalid && accepted.size() >= 1;
      end
    end while (!(hold_awready && !awready && (address_only || (wvalid && w_beat >= 2 && accepted.size() >= 2)))
               && tries < 100000);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    mark_touched();
    first_new = next_burst + 1;

    // The bursts cut by the reset are answered with SLVERR, and their
    // responses are dropped, so none may set the flag after the reset. A
    // burst whose command has not gone in is not cut, and its response counts.
    for (int i = 0; i < BURSTS; i++) begin
      if (burst_touched[i] && !burst_answered[i] && (i < next_burst || command_in)) begin
        burst_response[i] = 2'b10;
      end
    end
    dropped_start = dropped_errors;
    if (tries >= 100000) begin
      $display("ERROR no traffic for the clk_core reset (address only %b)", address_only);
      errors++;
    end
    repeat (2) @(posedge clk_mem);
    @(negedge clk_mem);
    old_open = accepted.size() + responses.size() + (awvalid ? 1 : 0);
    start = zero_beats;
    wait_core(16);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    aw_percent = 50;
    w_percent = 60;
    b_delay = 30;
    command_percent = 60;
    wait (core_rst_n);
    mark_touched();
    after_reset = next_burst;
    first_new = after_reset;
    wait_core(8);
    hold_awready = 1'b0;
    if (axi_error) begin
      $display("ERROR axi_error kept through a clk_core reset");
      errors++;
    end
    wait_done("clk_core reset", limit - after_reset);
    if (axi_error || dropped_errors == dropped_start) begin
      $display("ERROR clk_core reset: flag %b after %0d SLVERR responses of cut bursts", axi_error,
               dropped_errors - dropped_start);
      errors++;
    end
    if ((lost_for_certain && zero_beats == start) || old_open != 0) begin
      $display("ERROR clk_core reset: %0d beats without strobes, %0d old bursts open", zero_beats - start, old_open);
      errors++;
    end
    $display("axi_write_master_tb: a clk_core reset drained %0d beats without strobes and dropped %0d SLVERR responses",
             zero_beats - start, dropped_errors - dropped_start);
  endtask

  // Bursts from first to first + count - 1, of several lengths, each in its
  // own 256-byte block
  task automatic directed_bursts(input int first, input int count);
    int lengths [8] = '{1, 16, 3, 8, 2, 13, 5, 11};
    for (int i = first; i < first + count; i++) begin
      int offset;
      burst_beats[i] = lengths[i % 8];
      offset = (i % 3 == 0) ? 16 - burst_beats[i] : 0;
      burst_address[i] = 32'h8000_0000 + 256 * i + 16 * offset;
      burst_tail[i] = 1 + (5 * i) % 16;
      burst_response[i] = 2'(i % 2);
    end
  endtask

  // Bursts done within a time limit. A master that waits for AWREADY
  // before it drives WVALID never finishes against these slaves, so after
  // the limit the slave gives AWREADY freely and the run goes on.
  task automatic wait_done_limited(input string what, input int expected_count);
    int cycles;
    cycles = 0;
    while ((next_burst < limit || accepted.size() > 0 || data_beats.size() > 0 || responses.size() > 0
            || completed_count != 8'(expected_count)) && cycles < 20000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= 20000) begin
      $display("ERROR %s: hung for %0d cycles at burst %0d of %0d, AWVALID %b WVALID %b, %0d addresses and %0d beats waiting at %0t",
               what, cycles, next_burst, limit, awvalid, wvalid, accepted.size(), data_beats.size(), $time);
      errors++;
      aw_mode = AW_RANDOM;
    end
    wait_done(what, expected_count);
  endtask

  // Every burst of the range answered, with all of its bytes written
  task automatic check_written(input string what, input int first, input int last);
    for (int i = first; i < last; i++) begin
      if (!burst_touched[i]) begin
        if (!burst_answered[i]) begin
          $display("ERROR %s: burst %0d has no response", what, i);
          errors++;
        end
        for (int b = 0; b < 16 * burst_beats[i] - 16 + burst_tail[i]; b++) begin
          if (!memory.exists(burst_address[i] + b)) begin
            $display("ERROR %s: burst %0d byte %0d never written", what, i, b);
            errors++;
            break;
          end
        end
      end
    end
  endtask

  // A clk_core reset alone against a slave that takes an address only after
  // WVALID of its burst: with the burst offered and none of its data on W
  // yet (0), with its data on W and the address about to be taken (1), or
  // with its address taken and part of its data sent (2). Beats not yet
  // pushed are lost in each case.
  task automatic core_reset_after_wvalid(input int where, input int count);
    int    tries;
    int    start;
    int    after_reset;
    bit    found;
    string what;

    what = $sformatf("clk_core reset, AWREADY after WVALID, case %0d", where);
    directed_bursts(limit, count);
    limit += count;
    aw_mode = AW_AFTER_WVALID;
    w_percent = 30;
    data_percent = 10;
    b_delay = 10;
    tries = 0;
    do begin
      @(negedge clk_mem);
      tries++;
      found = command_in && beat < burst_beats[next_burst] - 1;
      case (where)
        0: found &= awvalid && burst_of(awaddr) == next_burst && data_bursts_seen == addresses_taken;
        1: found &= awvalid && burst_of(awaddr) == next_burst && data_bursts_seen > addresses_taken;
        default: found &= accepted.size() > 0 && burst_of(accepted[$].address) == next_burst && w_beat >= 1;
      endcase
    end while (!found && tries < 20000);
    if (!found) begin
      $display("ERROR %s: no burst in the state wanted at %0t", what, $time);
      errors++;
    end
    @(negedge clk_core);
    rst_core_n = 1'b0;
    mark_touched();
    first_new = next_burst + 1;
    start = zero_beats;

    // Bursts offered once the clk_mem side holds the burst FIFOs
    wait (core_in_reset_mem);
    @(negedge clk_mem);
    old_open = accepted.size() + responses.size() + (awvalid ? 1 : 0);
    wait_core(14);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    w_percent = 50;
    data_percent = 70;
    wait (core_rst_n);
    mark_touched();
    after_reset = next_burst;
    first_new = after_reset;
    wait_done_limited(what, limit - after_reset);
    if (!lost_for_certain || zero_beats == start || old_open != 0) begin
      $display("ERROR %s: %0d beats without strobes (data lost for certain %b), %0d old bursts open", what,
               zero_beats - start, lost_for_certain, old_open);
      errors++;
    end
    check_written(what, after_reset, limit);
    aw_mode = AW_RANDOM;
    w_percent = 60;
    data_percent = 70;
    b_delay = 30;
    $display("axi_write_master_tb: %s drained %0d beats without strobes", what, zero_beats - start);
  endtask

  // One clear, then bursts answered OKAY and EXOKAY, which must leave the
  // flag clear
  int count_start;
  int burst_start;
  int error_bursts = 0;

  task automatic quiet_clear();
    @(negedge clk_core);
    error_clear = 1'b1;
    @(negedge clk_core);
    error_clear = 1'b0;
    burst_response[limit] = 2'b00;
    burst_response[limit + 1] = 2'b01;
    limit += 2;
    wait_done("clear", count_start + limit - burst_start);
    if (axi_error) begin
      $display("ERROR axi_error set after a clear with no error at %0t", $time);
      errors++;
    end
  endtask

  // One burst answered OKAY and one with SLVERR, and a clear held for the
  // given number of cycles from the given cycle after the synchronizer's
  // first stage shows the error. Offset 0 clears in the cycle before the
  // error reaches the flag, offset 1 in the cycle in which it does.
  task automatic error_with_clear(input int offset, input int length);
    int  cycles;
    bit  flag_before;
    bit  same_cycle;
    bit  error_late;
    bit  expected;
    flag_before = axi_error;
    burst_response[limit] = 2'b00;
    burst_response[limit + 1] = 2'b10;
    limit += 2;
    error_bursts++;
    cycles = 0;
    @(negedge clk_core);
    while (!(u_dut.u_error_sync.stage1 && !u_dut.error_synced) && cycles < 20000) begin
      @(negedge clk_core);
      cycles++;
    end
    if (cycles >= 20000) begin
      $display("ERROR no error pulse for burst %0d", limit - 1);
      errors++;
    end
    same_cycle = 1'b0;
    error_late = 1'b0;
    if (length > 0) begin
      repeat (offset) @(negedge clk_core);
      error_clear = 1'b1;
      repeat (length) begin
        same_cycle = u_dut.error_synced;
        @(negedge clk_core);
      end
      error_clear = 1'b0;
    end
    repeat (4) begin
      error_late |= u_dut.error_synced;
      @(negedge clk_core);
    end
    wait_done("error and clear", count_start + limit - burst_start);

    // The flag ends set when the error reached it in the last clear's cycle
    // or after it. The synchronized pulse lasts one or two cycles, so a
    // single clear at offset 1 always meets it and one at offset 3 never.
    expected = length == 0 || same_cycle || error_late;
    if (axi_error != expected) begin
      $display("ERROR flag %b after burst %0d with a clear from offset %0d for %0d cycles (flag before %b)",
               axi_error, limit - 1, offset, length, flag_before);
      errors++;
    end
    if (length == 1 && ((offset == 1 && !same_cycle) || (offset == 3 && expected))) begin
      $display("ERROR synchronized error not in the cycles expected around offset %0d", offset);
      errors++;
    end
  endtask

  initial begin
    int start;
    int after_reset;
    int touched;
    int summary_limit;
    int summary_responses;

    cmd_valid = 1'b0;
    wd_valid = 1'b0;
    bvalid = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    wait_core(20);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    wait (core_rst_n && mem_int_n);

    // Back-pressure on every channel, SLVERR on burst 40 and DECERR on 120
    limit = 200;
    wait_done("back-pressure", 200);
    if (!axi_error) begin
      $display("ERROR axi_error not set after SLVERR and DECERR");
      errors++;
    end
    $display("axi_write_master_tb: 200 bursts with back-pressure, %0d responses", responses_sent);

    // clk_core reset alone while a burst is on the W channel, another is
    // addressed and a third waits on AWREADY until the reset is over
    core_reset_alone(1'b0, 320);

    // The same with only an address waiting, so the drain must outlast the flag
    core_reset_alone(1'b1, 360);

    // Clears around single errors, from a clear flag and from a set one, then
    // clears held across an error as back-to-back reads give them
    count_start = completed_count;
    burst_start = limit;
    pulse_check = 1'b1;
    quiet_clear();
    quiet_clear();
    for (int round = 0; round < 3; round++) begin
      for (int offset = 0; offset < 4; offset++) begin
        quiet_clear();
        error_with_clear(offset, 1);
        error_with_clear(0, 0);
        error_with_clear(offset, 1);
      end
    end
    error_with_clear(0, 4);
    error_with_clear(1, 3);
    error_with_clear(0, 0);
    wait_core(20);
    pulse_check = 1'b0;
    if (same_cycle_clears < 6 || pulses_checked != error_bursts) begin
      $display("ERROR %0d clears met the error in their own cycle, %0d pulses checked for %0d errors",
               same_cycle_clears, pulses_checked, error_bursts);
      errors++;
    end
    $display("axi_write_master_tb: %0d errors among %0d bursts against clears, %0d of them in the clear's own cycle",
             error_bursts, limit - burst_start, same_cycle_clears);

    // A clk_core reset with one SLVERR response held back and then given in
    // each clk_mem cycle from the reset on, so that in one of them the pulse
    // rises as the burst FIFO's clk_mem half enters its reset. No error may
    // be left to set the flag once the reset is over.
    for (int edge_count = 0; edge_count < 8; edge_count++) begin
      hold_bvalid = 1'b1;
      burst_response[limit] = 2'b10;
      limit++;
      while (!(responses.size() > 0 && response_due[0] <= $time)) begin
        @(posedge clk_mem);
      end
      @(negedge clk_core);
      rst_core_n = 1'b0;
      mark_touched();
      repeat (edge_count) @(posedge clk_mem);
      @(negedge clk_mem);
      hold_bvalid = 1'b0;
      send_bvalid = 1'b1;
      while (responses.size() > 0) begin
        @(posedge clk_mem);
      end
      send_bvalid = 1'b0;
      wait_core(16 - edge_count);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      wait (core_rst_n);
      wait_core(40);
      if (axi_error) begin
        $display("ERROR axi_error set after a clk_core reset with SLVERR given %0d clk_mem edges into it", edge_count);
        errors++;
      end
    end

    // The flag set for the clk_mem reset
    count_start = completed_count;
    burst_start = limit;
    error_with_clear(0, 0);

    // clk_mem reset alone, for its minimum of 8 periods, at beat 5 with WREADY low
    limit += 120;
    start = 0;
    do begin
      @(negedge clk_mem);
      hold_wready = (w_beat == 5);
      start++;
    end while (!(wvalid && !wready && w_beat == 5) && start < 100000);
    rst_mem_n = 1'b0;
    mark_touched();
    if (start >= 100000) begin
      $display("ERROR no beat 5 waiting on WREADY");
      errors++;
    end
    repeat (8) @(posedge clk_mem);
    if (completed_count != 8'd0) begin
      $display("ERROR completed count %0d during the clk_mem reset", completed_count);
      errors++;
    end
    @(negedge clk_mem);
    rst_mem_n = 1'b1;
    hold_wready = 1'b0;
    wait (core_rst_n);
    mark_touched();
    after_reset = next_burst;
    wait_done("clk_mem reset", limit - after_reset);
    if (!axi_error) begin
      $display("ERROR axi_error lost to a clk_mem reset alone");
      errors++;
    end

    // Every burst that no reset touched is answered and in memory
    touched = 0;
    for (int i = 0; i < limit; i++) begin
      if (burst_touched[i]) begin
        touched++;
      end else begin
        if (!burst_answered[i]) begin
          $display("ERROR burst %0d has no response", i);
          errors++;
        end
        for (int b = 0; b < 16 * burst_beats[i] - 16 + burst_tail[i]; b++) begin
          if (!memory.exists(burst_address[i] + b)) begin
            $display("ERROR burst %0d byte %0d never written", i, b);
            errors++;
            break;
          end
        end
      end
    end

    // The core reset clears the flag
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core(16);
    if (axi_error) begin
      $display("ERROR axi_error kept in a clk_core reset");
      errors++;
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait (core_rst_n);
    wait_core(8);
    if (axi_error) begin
      $display("ERROR axi_error set after a clk_core reset");
      errors++;
    end

    // Slaves that wait for write data before they take the address: a run
    // of bursts with AWREADY in the cycle after WVALID of the burst offered
    // and random WREADY, then one with AWREADY only after the burst's WLAST
    summary_limit = limit;
    summary_responses = responses_sent;
    start = early_beats;
    count_start = completed_count;
    directed_bursts(limit, 32);
    limit += 32;
    aw_mode = AW_AFTER_WVALID;
    w_percent = 50;
    wait_done_limited("AWREADY after WVALID", count_start + 32);
    check_written("AWREADY after WVALID", limit - 32, limit);

    count_start = completed_count;
    directed_bursts(limit, 24);
    limit += 24;
    aw_mode = AW_AFTER_WLAST;
    wait_done_limited("AWREADY after WLAST", count_start + 24);
    check_written("AWREADY after WLAST", limit - 24, limit);
    aw_mode = AW_RANDOM;
    w_percent = 60;
    if (early_beats - start < 24 * 3) begin
      $display("ERROR only %0d W beats came before their address", early_beats - start);
      errors++;
    end
    $display("axi_write_master_tb: 56 bursts against slaves that take the address after the data, %0d beats before their address",
             early_beats - start);

    // The core reset's drain with the address waiting for write data
    for (int where = 0; where < 3; where++) begin
      core_reset_after_wvalid(where, 12);
    end
    if (data_beats.size() != 0) begin
      $display("ERROR %0d W beats never matched by an address", data_beats.size());
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL axi_write_master_tb: %0d errors", errors);
    end
    $display("axi_write_master_tb: %0d W beats in the whole run came before their address", early_beats);
    $display("PASS axi_write_master_tb: %0d bursts, %0d of them cut by a reset, %0d responses", summary_limit, touched,
             summary_responses);
    $finish;
  end

endmodule
