// Unit testbench of the mosaic writer: the model's bursts and frame-buffer bytes for odd line widths
`timescale 1ns/1ps
module mosaic_writer_tb;

  localparam int LANES = 2;
  localparam int PIXEL_MAX = 32768;
  localparam int BURST_MAX = 4096;
  localparam int BYTE_MAX = 262144;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mem_in_reset = 1'b0;

  always #6.349 clk = ~clk;

  logic [LANES-1:0]       sp_valid;
  logic [LANES-1:0]       sp_ready;
  logic [LANES-1:0][23:0] sp_pixel;
  logic [LANES-1:0]       sp_line_end;
  logic [LANES-1:0][10:0] sp_line;
  logic [LANES-1:0][27:0] sp_wbase;
  logic [LANES-1:0][19:0] sp_wstride;
  logic                   cmd_valid;
  logic                   cmd_ready;
  logic [31:0]            cmd_address;
  logic [4:0]             cmd_beats;
  logic                   wd_valid;
  logic                   wd_ready;
  logic [127:0]           wd_data;
  logic [15:0]            wd_strobe;
  logic                   wd_last;
  logic [7:0]             completed_count;
  logic [7:0]             outstanding;
  logic                   busy;

  mosaic_writer #(.DECODER_COUNT(LANES)) u_dut (
    .clk_output      (clk),
    .rst_n           (rst_n),
    .mem_in_reset    (mem_in_reset),
    .sp_valid        (sp_valid),
    .sp_ready        (sp_ready),
    .sp_pixel        (sp_pixel),
    .sp_line_end     (sp_line_end),
    .sp_line         (sp_line),
    .sp_wbase        (sp_wbase),
    .sp_wstride      (sp_wstride),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_address     (cmd_address),
    .cmd_beats       (cmd_beats),
    .wd_valid        (wd_valid),
    .wd_ready        (wd_ready),
    .wd_data         (wd_data),
    .wd_strobe       (wd_strobe),
    .wd_last         (wd_last),
    .completed_count (completed_count),
    .outstanding     (outstanding),
    .busy            (busy)
  );

  // Vectors from the reference model
  logic [83:0]  pixel_table [LANES * PIXEL_MAX];
  logic [52:0]  burst_table [LANES * BURST_MAX];
  logic [39:0]  byte_table [BYTE_MAX];
  logic [31:0]  count_table [5];
  int           pixel_count [LANES];
  int           burst_count [LANES];
  int           byte_count;
  logic [7:0]   expected_bytes [int unsigned];
  bit           written [int unsigned];

  int errors = 0;
  int input_percent = 100;
  int cmd_percent = 100;
  int wd_percent = 100;

  // Pixel sources
  int next_pixel [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    always @(posedge clk) begin
      if (!rst_n) begin
        sp_valid[lane] <= 1'b0;
        next_pixel[lane] = 0;
      end else begin
        if (sp_valid[lane] && sp_ready[lane]) begin
          next_pixel[lane]++;
        end
        if (!sp_valid[lane] || sp_ready[lane]) begin
          if (next_pixel[lane] < pixel_count[lane] && ($urandom % 100) < input_percent) begin
            logic [83:0] item;
            item = pixel_table[lane * PIXEL_MAX + next_pixel[lane]];
            sp_valid[lane] <= 1'b1;
            sp_pixel[lane] <= item[23:0];
            sp_line_end[lane] <= item[24];
            sp_line[lane] <= item[35:25];
            sp_wbase[lane] <= item[63:36];
            sp_wstride[lane] <= item[83:64];
          end else begin
            sp_valid[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // Command and write data sinks
  typedef struct {
    logic [31:0] address;
    int          beats;
    logic [15:0] strobes;
  } burst_t;

  burst_t commands [$];
  int     next_burst [LANES];
  int     lost_bursts = 0;
  int     beat = 0;
  int     bursts_done = 0;
  int     beats_seen = 0;
  int     mem_resets = 0;
  longint completion_due [$];
  int     completed = 0;
  int     issued = 0;
  bit     hold_completions = 1'b0;

  function automatic burst_t expected_burst(input int lane, input int index);
    logic [52:0] entry;
    burst_t      item;
    entry = burst_table[lane * BURST_MAX + index];
    item.address = entry[52:21];
    item.beats = int'(entry[20:16]);
    item.strobes = entry[15:0];
    return item;
  endfunction

  always @(posedge clk) begin
    cmd_ready <= !mem_in_reset && ($urandom % 100) < cmd_percent;
    wd_ready <= !mem_in_reset && ($urandom % 100) < wd_percent;

    if (rst_n && !mem_in_reset && cmd_valid && cmd_ready) begin
      int     lane;
      burst_t item;
      lane = -1;
      // After a clk_mem reset a lane may skip the bursts that were lost
      for (int l = 0; l < LANES; l++) begin
        for (int k = next_burst[l]; k < burst_count[l] && (k == next_burst[l] || mem_resets > 0); k++) begin
          if (lane < 0 && expected_burst(l, k).address == cmd_address) begin
            lane = l;
            lost_bursts += k - next_burst[l];
            next_burst[l] = k + 1;
          end
        end
      end
      if (lane < 0) begin
        $display("ERROR unexpected burst at %h, %0d beats, at %0t", cmd_address, cmd_beats, $time);
        errors++;
      end else begin
        item = expected_burst(lane, next_burst[lane] - 1);
        if (int'(cmd_beats) != item.beats) begin
          $display("ERROR burst at %h has %0d beats, expected %0d", cmd_address, cmd_beats, item.beats);
          errors++;
        end
        commands.push_back(item);
      end
      issued++;
      if (issued - completed > 128) begin
        $display("ERROR burst issued with %0d outstanding", issued - completed - 1);
        errors++;
      end
    end

    if (rst_n && !mem_in_reset && wd_valid && wd_ready) begin
      beats_seen++;
      if (commands.size() == 0) begin
        $display("ERROR write data before its command at %0t", $time);
        errors++;
      end else begin
        burst_t      item;
        logic [15:0] strobes;
        item = commands[0];
        strobes = (beat == item.beats - 1) ? item.strobes : 16'hffff;
        if (wd_last != (beat == item.beats - 1)) begin
          $display("ERROR wd_last %b on beat %0d of %0d at %h", wd_last, beat, item.beats, item.address);
          errors++;
        end
        if (wd_strobe != strobes) begin
          $display("ERROR strobes %h on beat %0d at %h, expected %h", wd_strobe, beat, item.address, strobes);
          errors++;
        end
        for (int i = 0; i < 16; i++) begin
          int unsigned address;
          address = item.address + 16 * beat + i;
          if (!wd_strobe[i] && wd_data[8 * i +: 8] != 8'd0) begin
            $display("ERROR byte %0d of the beat at %h has no strobe but is %h", i, item.address, wd_data[8 * i +: 8]);
            errors++;
          end
          if (wd_strobe[i]) begin
            if (!expected_bytes.exists(address)) begin
              $display("ERROR write to %h outside every window", address);
              errors++;
            end else if (expected_bytes[address] != wd_data[8 * i +: 8]) begin
              $display("ERROR byte %h is %h, expected %h", address, wd_data[8 * i +: 8], expected_bytes[address]);
              errors++;
            end
            if (written.exists(address)) begin
              $display("ERROR byte %h written twice", address);
              errors++;
            end
            written[address] = 1'b1;
          end
        end
        if (beat == item.beats - 1) begin
          void'(commands.pop_front());
          beat = 0;
          bursts_done++;
          completion_due.push_back($time + 12 * ($urandom % 40));
        end else begin
          beat++;
        end
      end
    end

    if (mem_in_reset) begin
      lost_bursts += commands.size();
      commands.delete();
      completion_due.delete();
      issued = 0;
      completed = 0;
      beat = 0;
      completed_count <= 8'd0;
    end else if (!hold_completions && completion_due.size() > 0 && completion_due[0] <= $time) begin
      void'(completion_due.pop_front());
      completed_count <= completed_count + 8'd1;
      completed++;
    end

    if (rst_n && outstanding > 8'd129) begin
      $display("ERROR %0d bursts outstanding", outstanding);
      errors++;
    end
  end

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((next_pixel[0] < pixel_count[0] || next_pixel[1] < pixel_count[1] || busy
            || completion_due.size() > 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("ERROR timeout: pixels %0d/%0d %0d/%0d, busy %b", next_pixel[0], pixel_count[0],
               next_pixel[1], pixel_count[1], busy);
      errors++;
    end
  endtask

  initial begin
    string folder;
    int    seed;
    int    missing;
    int    start_cycle;

    seed = 1;
    folder = ".";
    void'($value$plusargs("build=%s", folder));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    $readmemh({folder, "/counts.hex"}, count_table);
    pixel_count[0] = int'(count_table[0]);
    burst_count[0] = int'(count_table[1]);
    pixel_count[1] = int'(count_table[2]);
    burst_count[1] = int'(count_table[3]);
    byte_count = int'(count_table[4]);
    if (pixel_count[0] > PIXEL_MAX || pixel_count[1] > PIXEL_MAX || burst_count[0] > BURST_MAX
        || burst_count[1] > BURST_MAX || byte_count > BYTE_MAX || byte_count == 0) begin
      $fatal(1, "FAIL mosaic_writer_tb: vector counts %0d %0d %0d %0d %0d", pixel_count[0], burst_count[0],
             pixel_count[1], burst_count[1], byte_count);
    end
    $readmemh({folder, "/pixels_0.hex"}, pixel_table, 0, pixel_count[0] - 1);
    $readmemh({folder, "/pixels_1.hex"}, pixel_table, PIXEL_MAX, PIXEL_MAX + pixel_count[1] - 1);
    $readmemh({folder, "/bursts_0.hex"}, burst_table, 0, burst_count[0] - 1);
    $readmemh({folder, "/bursts_1.hex"}, burst_table, BURST_MAX, BURST_MAX + burst_count[1] - 1);
    $readmemh({folder, "/bytes.hex"}, byte_table, 0, byte_count - 1);
    for (int i = 0; i < byte_count; i++) begin
      expected_bytes[byte_table[i][39:8]] = byte_table[i][7:0];
    end
    $display("mosaic_writer_tb: %0d and %0d pixels, %0d and %0d bursts, %0d bytes", pixel_count[0],
             pixel_count[1], burst_count[0], burst_count[1], byte_count);

    sp_valid = '0;
    completed_count = 8'd0;
    next_burst[0] = 0;
    next_burst[1] = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Free flow first, to see the write port's rate, with every response held
    // back until the writer stops at 128 bursts outstanding
    hold_completions = 1'b1;
    start_cycle = 0;
    while (start_cycle < 20000 && !(outstanding == 8'd128 && issued == 128 && start_cycle > 4000)) begin
      @(posedge clk);
      start_cycle++;
      if (start_cycle == 4000) begin
        $display("mosaic_writer_tb: %0d beats in the first %0d cycles at full rate", beats_seen, start_cycle);
      end
    end
    repeat (200) @(posedge clk);
    if (outstanding != 8'd128 || issued != 128) begin
      $display("ERROR %0d bursts issued and %0d outstanding with every response held", issued, outstanding);
      errors++;
    end
    hold_completions = 1'b0;

    // The buffer fills while the write data port is nearly stopped
    cmd_percent = 10;
    wd_percent = 3;
    repeat (6000) @(posedge clk);

    // Then random stalls on every port, with a clk_mem reset if asked
    input_percent = 70;
    cmd_percent = 40;
    wd_percent = 50;
    if ($test$plusargs("mem_reset")) begin
      repeat (1000) @(posedge clk);
      while (!(wd_valid && !wd_last && beat > 2)) begin
        @(negedge clk);
      end
      mem_in_reset = 1'b1;
      mem_resets++;
      repeat (10) @(posedge clk);
      if (outstanding != 8'd0) begin
        $display("ERROR %0d bursts outstanding during the clk_mem reset", outstanding);
        errors++;
      end
      @(negedge clk);
      mem_in_reset = 1'b0;
    end
    wait_idle(2000000);

    missing = 0;
    foreach (expected_bytes[address]) begin
      if (!written.exists(address)) begin
        missing++;
      end
    end
    if (mem_resets == 0 && missing != 0) begin
      $display("ERROR %0d bytes never written", missing);
      errors++;
    end
    if (mem_resets != 0 && (missing == 0 || lost_bursts == 0 || missing > 256 * lost_bursts)) begin
      $display("ERROR the clk_mem reset lost %0d bursts and %0d bytes", lost_bursts, missing);
      errors++;
    end
    for (int l = 0; l < LANES; l++) begin
      if (next_burst[l] != burst_count[l]) begin
        $display("ERROR lane %0d issued %0d of %0d bursts", l, next_burst[l], burst_count[l]);
        errors++;
      end
    end
    if (outstanding != 8'd0 || commands.size() != 0) begin
      $display("ERROR %0d outstanding, %0d commands without data at the end", outstanding, commands.size());
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL mosaic_writer_tb: %0d errors", errors);
    end
    $display("PASS mosaic_writer_tb: %0d bursts, %0d bytes, %0d lost to a clk_mem reset", bursts_done,
             written.size(), lost_bursts);
    $finish;
  end

endmodule
