// Regional clocks as the SRAM models see them: decoder wake-up after a rate-buffer write, and idle edges
module clock_monitor (
  input logic clk_core,
  input logic rst_core_n,
  input logic judging
);

  localparam int WAKE_LIMIT = 4;

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR clock monitor at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // Wake-up, counted in clk_core edges from the edge that registers the first
  // write into a stopped decoder's rate buffer (one where its clock has no
  // edge) to the first edge of its clock. A clock that comes back ahead of the
  // write, and still runs at it, counts as 0, and its lead is kept too.
  localparam int RUNNING = 0;
  localparam int STOPPED = 1;
  localparam int WAITING = 2;
  localparam int AHEAD = 3;

  int phase [2];
  int cycles [2];
  int lead [2];
  int worst [2];
  int wakes [2];
  int ahead_wakes [2];
  int lead_low [2];
  int lead_high [2];
  int unused_wakes [2];
  int last_edges [2];
  int last_writes [2];
  bit started;

  initial begin
    errors = 0;
    started = 1'b0;
    for (int decoder = 0; decoder < 2; decoder++) begin
      phase[decoder] = RUNNING;
      cycles[decoder] = 0;
      lead[decoder] = 0;
      worst[decoder] = -1;
      wakes[decoder] = 0;
      ahead_wakes[decoder] = 0;
      lead_low[decoder] = 1000000;
      lead_high[decoder] = 0;
      unused_wakes[decoder] = 0;
      last_edges[decoder] = 0;
      last_writes[decoder] = 0;
    end
  end

  function automatic void record_wake(int decoder, int count);
    wakes[decoder]++;
    if (count > worst[decoder]) begin
      worst[decoder] = count;
    end
  endfunction

  // Sampled at the falling edge, after everything that the rising edge moved
  always @(negedge clk_core) begin
    for (int decoder = 0; decoder < 2; decoder++) begin
      bit rose;
      bit wrote;
      rose = sram_activity_pkg::decoder_edges[decoder] != last_edges[decoder];
      wrote = sram_activity_pkg::rate_buffer_writes[decoder] != last_writes[decoder];
      last_edges[decoder] = sram_activity_pkg::decoder_edges[decoder];
      last_writes[decoder] = sram_activity_pkg::rate_buffer_writes[decoder];
      if (!judging || !started) begin
        phase[decoder] = RUNNING;
        continue;
      end
      case (phase[decoder])
        RUNNING: begin
          if (!rose) begin
            phase[decoder] = wrote ? WAITING : STOPPED;
            cycles[decoder] = 0;
          end
        end
        STOPPED: begin
          if (rose && wrote) begin
            record_wake(decoder, 0);
            phase[decoder] = RUNNING;
          end else if (rose) begin
            phase[decoder] = AHEAD;
            lead[decoder] = 0;
          end else if (wrote) begin
            phase[decoder] = WAITING;
            cycles[decoder] = 0;
          end
        end
        WAITING: begin
          cycles[decoder]++;
          if (cycles[decoder] == WAKE_LIMIT + 1) begin
            fail($sformatf("decoder %0d clock had no edge within %0d clk_core cycles of its first rate-buffer write",
                           decoder, WAKE_LIMIT));
          end
          if (rose) begin
            record_wake(decoder, cycles[decoder]);
            phase[decoder] = RUNNING;
          end
        end
        default: begin
          lead[decoder]++;
          if (!rose) begin
            unused_wakes[decoder]++;
            phase[decoder] = wrote ? WAITING : STOPPED;
            cycles[decoder] = 0;
          end else if (wrote) begin
            record_wake(decoder, 0);
            ahead_wakes[decoder]++;
            lead_low[decoder] = lead[decoder] < lead_low[decoder] ? lead[decoder] : lead_low[decoder];
            lead_high[decoder] = lead[decoder] > lead_high[decoder] ? lead[decoder] : lead_high[decoder];
            phase[decoder] = RUNNING;
          end
        end
      endcase
    end
    if (judging && !started) begin
      started = 1'b1;
      if (sram_activity_pkg::instances_found != 3) begin
        fail($sformatf("the SRAM models found %0d of the 3 instances they report on (rate buffers and window buffer)",
                       sram_activity_pkg::instances_found));
      end
    end
  end

  function automatic string wake_figure(int decoder);
    int figure;
    string text;
    figure = phase[decoder] == WAITING && cycles[decoder] > worst[decoder] ? cycles[decoder] : worst[decoder];
    if (figure < 0) begin
      text = $sformatf("decoder%0d none", decoder);
    end else begin
      text = $sformatf("decoder%0d %0d over %0d wakes", decoder, figure, wakes[decoder]);
    end
    if (ahead_wakes[decoder] != 0) begin
      text = {text, $sformatf(" (%0d with the clock back %0d to %0d cycles ahead of the write)", ahead_wakes[decoder],
                              lead_low[decoder], lead_high[decoder])};
    end
    if (unused_wakes[decoder] != 0) begin
      text = {text, $sformatf(", %0d wakes with no write", unused_wakes[decoder])};
    end
    return text;
  endfunction

  function automatic void wake_report();
    $display("WAKE-UP worst clk_core cycles from the first write into a stopped decoder to its clock: %s; %s; limit %0d",
             wake_figure(0), wake_figure(1), WAKE_LIMIT);
  endfunction

  // Regional clock edges from the fourth core edge after rst_core_n rises,
  // when the core's internal reset has released and every idle gate is shut
  int start_decoder [2];
  int start_parser;
  int start_output;
  bit counting;

  initial begin
    counting = 1'b0;
  end

  always @(posedge rst_core_n) begin
    counting = 1'b0;
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    if (rst_core_n) begin
      start_decoder[0] = sram_activity_pkg::decoder_edges[0];
      start_decoder[1] = sram_activity_pkg::decoder_edges[1];
      start_parser = sram_activity_pkg::parser_edges;
      start_output = sram_activity_pkg::output_edges;
      counting = 1'b1;
    end
  end

  // Edges since then at each gate: decoder 0, decoder 1, parser, output
  function automatic void idle_edges(output int edges [4]);
    if (!counting) begin
      fail("regional clock edges asked for before the core left reset");
      edges = '{-1, -1, -1, -1};
      return;
    end
    edges[0] = sram_activity_pkg::decoder_edges[0] - start_decoder[0];
    edges[1] = sram_activity_pkg::decoder_edges[1] - start_decoder[1];
    edges[2] = sram_activity_pkg::parser_edges - start_parser;
    edges[3] = sram_activity_pkg::output_edges - start_output;
  endfunction

endmodule
