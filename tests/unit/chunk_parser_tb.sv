// Unit testbench of chunk_parser: random chunks against a reference of the framing rules, then stream resets and empty last beats
`timescale 1ns/1ps
module chunk_parser_tb;

  localparam int DECODER_COUNT = 2;

  int seed = 1;
  int chunk_count = 400;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;

  always #6.349 clk_core = ~clk_core;

  // Parser clock gated as in the block: busy or a beat waiting
  logic clk_parser;
  logic parser_enable;
  logic busy;
  logic in_valid;
  logic source_valid;
  logic parser_latch;

  assign parser_enable = busy | in_valid;

  always @(clk_core or parser_enable) begin
    if (!clk_core) begin
      parser_latch = parser_enable;
    end
  end

  assign clk_parser = clk_core & parser_latch;

  // Device under test
  logic                           in_ready;
  logic [127:0]                   in_data;
  logic [15:0]                    in_keep;
  logic                           in_last;
  logic [3:0]                     in_id;
  logic                           in_first;
  logic                           rx_in_reset = 1'b0;
  logic [DECODER_COUNT-1:0]       bind_enable;
  logic [DECODER_COUNT-1:0][3:0]  bind_source;
  logic [DECODER_COUNT-1:0]       bind_column;
  logic [DECODER_COUNT-1:0]       rb_write_enable;
  logic [DECODER_COUNT-1:0][8:0]  rb_write_address;
  logic [DECODER_COUNT-1:0][31:0] rb_write_data;
  logic [DECODER_COUNT-1:0][9:0]  rb_write_pointer;
  logic [DECODER_COUNT-1:0][9:0]  rb_free_pointer;
  logic [DECODER_COUNT-1:0]       desc_valid;
  logic [DECODER_COUNT-1:0][41:0] desc_data;
  logic [DECODER_COUNT-1:0][2:0]  desc_read_pointer;
  logic                           drop_pulse;
  logic                           tag_error_pulse;

  chunk_parser #(.DECODER_COUNT(DECODER_COUNT)) u_dut (
    .clk               (clk_parser),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_keep           (in_keep),
    .in_last           (in_last),
    .in_id             (in_id),
    .in_first          (in_first),
    .rx_in_reset       (rx_in_reset),
    .bind_enable       (bind_enable),
    .bind_source       (bind_source),
    .bind_column       (bind_column),
    .rb_write_enable   (rb_write_enable),
    .rb_write_address  (rb_write_address),
    .rb_write_data     (rb_write_data),
    .rb_write_pointer  (rb_write_pointer),
    .rb_free_pointer   (rb_free_pointer),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_read_pointer (desc_read_pointer),
    .busy              (busy),
    .drop_pulse        (drop_pulse),
    .tag_error_pulse   (tag_error_pulse)
  );

  // Decoder 0 takes source 1 column 0, decoder 1 source 2 column 1
  assign bind_enable = 2'b11;
  assign bind_source[0] = 4'd1;
  assign bind_source[1] = 4'd2;
  assign bind_column = 2'b10;

  // Expected chunks for each decoder
  typedef struct {
    logic [41:0] descriptor;
    logic [31:0] words[$];
    bit          abortable;
  } chunk_t;

  chunk_t expected [DECODER_COUNT][$];
  int     expected_drops = 0;
  int     expected_tag_errors = 0;
  int     aborts = 0;
  int     errors = 0;
  int     drops = 0;
  int     tag_errors = 0;
  int     chunks_checked = 0;

  // Beats to send, each packet closed by tlast
  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [3:0]   id;
    logic         first;
    bit           start;
  } beat_t;

  beat_t beats[$];
  bit    abort_request = 1'b0;
  int    beats_taken = 0;
  int    packets_taken = 0;
  bit    consumer_hold [DECODER_COUNT] = '{default: 1'b0};

  logic [3:0] next_tag [DECODER_COUNT];

  // One chunk: header, declared length, actual length, and the reference
  task automatic make_chunk(input logic [3:0] source, input logic column, input logic first,
                            input logic [8:0] y_words, input logic [8:0] co_words, input logic [8:0] cg_words,
                            input int actual_words, input bit good_tag, input bit abortable,
                            input bit empty_last = 1'b0, input bit open_end = 1'b0);
    logic [31:0] words[$];
    logic [3:0]  tag;
    int          total;
    int          decoder;
    chunk_t      chunk;

    total = y_words + co_words + cg_words;
    decoder = -1;
    for (int index = DECODER_COUNT - 1; index >= 0; index--) begin
      if (bind_enable[index] && bind_source[index] == source && bind_column[index] == column) begin
        decoder = index;
      end
    end

    tag = $urandom;
    if (decoder >= 0 && good_tag) begin
      tag = first ? 4'd0 : next_tag[decoder];
    end
    words.push_back({tag, column, cg_words, co_words, y_words});
    for (int index = 0; index < actual_words; index++) begin
      words.push_back($urandom);
    end

    if (decoder < 0 || total > 480) begin
      if (!abortable) begin
        expected_drops++;
      end
    end else begin
      if (tag != (first ? 4'd0 : next_tag[decoder]) && !abortable) begin
        expected_tag_errors++;
      end
      next_tag[decoder] = tag + 4'd1;
      if (actual_words != total && !abortable) begin
        expected_drops++;
      end
      chunk.descriptor = {first, tag, 10'd0, y_words, co_words, cg_words};
      chunk.abortable = abortable;
      chunk.words = {};
      for (int index = 0; index < total; index++) begin
        chunk.words.push_back(index < actual_words ? words[index + 1] : 32'd0);
      end
      expected[decoder].push_back(chunk);
    end

    // Pack four words to a beat, the last beat keeps only its own words
    for (int index = 0; index < words.size(); index += 4) begin
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      for (int lane = 0; lane < 4 && index + lane < words.size(); lane++) begin
        beat.data[32 * lane +: 32] = words[index + lane];
        beat.keep[4 * lane +: 4] = 4'hF;
      end
      beat.last = (index + 4 >= words.size()) && !empty_last && !open_end;
      beat.id = source;
      beat.first = first;
      beat.start = (index == 0);
      beats.push_back(beat);
    end

    // A packet may end with a beat that carries no word
    if (empty_last) begin
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      beat.last = 1'b1;
      beat.id = source;
      beat.first = first;
      beat.start = 1'b0;
      beats.push_back(beat);
    end
  endtask

  // The stream FIFO restarts empty during the stream reset, so no beat is
  // offered then
  assign in_valid = source_valid && !rx_in_reset;

  // Source on the ungated clock; a beat is taken at any edge with valid and ready
  always @(posedge clk_core) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        beats_taken++;
        packets_taken += int'(in_last);
        void'(beats.pop_front());
      end
      if (abort_request) begin
        while (beats.size() != 0 && !beats[0].start) begin
          void'(beats.pop_front());
        end
      end
      if (beats.size() != 0 && !rx_in_reset && (($urandom % 4) != 0 || (in_valid && !in_ready))) begin
        source_valid <= 1'b1;
        in_data <= beats[0].data;
        in_keep <= beats[0].keep;
        in_last <= beats[0].last;
        in_id <= beats[0].id;
        in_first <= beats[0].first;
      end else begin
        source_valid <= 1'b0;
      end
    end
  end

  // Event counters on the ungated clock, so a pulse held by a stopped
  // parser clock counts more than once
  always @(posedge clk_core) begin
    if (drop_pulse) begin
      drops++;
    end
    if (tag_error_pulse) begin
      tag_errors++;
    end
  end

  // Rate buffers, with the write order and the free-space rule checked
  logic [31:0] rate_buffer [DECODER_COUNT][512];

  always @(posedge clk_parser) begin
    for (int decoder = 0; decoder < DECODER_COUNT; decoder++) begin
      if (rb_write_enable[decoder]) begin
        rate_buffer[decoder][rb_write_address[decoder]] <= rb_write_data[decoder];
        if (rb_write_address[decoder] != rb_write_pointer[decoder][8:0]) begin
          $display("ERROR decoder %0d write at %0d, pointer %0d", decoder, rb_write_address[decoder], rb_write_pointer[decoder]);
          errors++;
        end
        if (10'(rb_write_pointer[decoder] - rb_free_pointer[decoder]) >= 10'd512) begin
          $display("ERROR decoder %0d write with %0d words held", decoder, 10'(rb_write_pointer[decoder] - rb_free_pointer[decoder]));
          errors++;
        end
      end
    end
  end

  // Decoders: pop a descriptor, read its words as they are written, free them at the end
  logic [9:0] consumer_read [DECODER_COUNT];

  for (genvar decoder = 0; decoder < DECODER_COUNT; decoder++) begin : g_consumer
    logic [9:0] read_pointer;
    int         word_index;
    int         total;
    bit         active;
    chunk_t     chunk;

    assign consumer_read[decoder] = read_pointer;

    always @(posedge clk_core) begin
      if (!rst_n) begin
        desc_read_pointer[decoder] <= '0;
        rb_free_pointer[decoder] <= '0;
        read_pointer = '0;
        active = 1'b0;
      end else if (!active) begin
        if (!consumer_hold[decoder] && desc_valid[decoder] && ($urandom % 8) == 0) begin
          logic [41:0] descriptor;
          descriptor = desc_data[decoder];
          desc_read_pointer[decoder] <= desc_read_pointer[decoder] + 3'd1;
          while (expected[decoder].size() != 0 && expected[decoder][0].abortable
                 && {descriptor[41:37], descriptor[26:0]} != {expected[decoder][0].descriptor[41:37], expected[decoder][0].descriptor[26:0]}) begin
            void'(expected[decoder].pop_front());
          end
          if (expected[decoder].size() == 0) begin
            $display("ERROR decoder %0d unexpected descriptor %h", decoder, descriptor);
            errors++;
          end else begin
            chunk = expected[decoder].pop_front();
            if ({descriptor[41:37], descriptor[26:0]} != {chunk.descriptor[41:37], chunk.descriptor[26:0]}
                || descriptor[36:27] != read_pointer) begin
              $display("ERROR decoder %0d descriptor %h, expected %h start %0d", decoder, descriptor, chunk.descriptor, read_pointer);
              errors++;
            end
            total = descriptor[26:18] + descriptor[17:9] + descriptor[8:0];
            word_index = 0;
            active = 1'b1;
          end
        end
      end else if (word_index < total) begin
        if (read_pointer != rb_write_pointer[decoder] && ($urandom % 2) == 0) begin
          logic [31:0] word;
          word = rate_buffer[decoder][read_pointer[8:0]];
          if (word != chunk.words[word_index] && !(chunk.abortable && word == 32'd0)) begin
            $display("ERROR decoder %0d word %0d is %h, expected %h", decoder, word_index, word, chunk.words[word_index]);
            errors++;
          end
          if (chunk.abortable && word == 32'd0 && chunk.words[word_index] != 32'd0) begin
            chunk.words[word_index] = 32'd0;
            for (int index = word_index; index < total; index++) begin
              chunk.words[index] = 32'd0;
            end
          end
          read_pointer = read_pointer + 10'd1;
          word_index++;
        end
      end else if (($urandom % 16) == 0) begin
        rb_free_pointer[decoder] <= read_pointer;
        chunks_checked++;
        active = 1'b0;
      end
    end
  end

  task automatic wait_idle();
    do begin
      repeat (20) @(posedge clk_core);
    end while (beats.size() != 0 || busy || expected[0].size() != 0 || expected[1].size() != 0
               || g_consumer[0].active || g_consumer[1].active);
  endtask

  // Idle within a time limit, with every word written read by a decoder.
  // A parser that hangs is reset, so that the later cases still run.
  task automatic wait_quiet(input string name);
    int cycles;
    cycles = 0;
    do begin
      repeat (20) @(posedge clk_core);
      cycles += 20;
    end while ((beats.size() != 0 || busy || expected[0].size() != 0 || expected[1].size() != 0
                || g_consumer[0].active || g_consumer[1].active) && cycles < 20000);
    if (cycles >= 20000) begin
      $display("ERROR %s: not done after %0d cycles, %0d beats unsent, %0d and %0d chunks not delivered at %0t",
               name, cycles, beats.size(), expected[0].size(), expected[1].size(), $time);
      errors++;
      rx_in_reset = 1'b0;
      consumer_hold = '{default: 1'b0};
      beats.delete();
      expected[0].delete();
      expected[1].delete();
      rst_n = 1'b0;
      repeat (4) @(posedge clk_core);
      rst_n = 1'b1;
      next_tag = '{default: 4'd0};
      repeat (4) @(posedge clk_core);
    end
    for (int decoder = 0; decoder < DECODER_COUNT; decoder++) begin
      if (rb_write_pointer[decoder] != consumer_read[decoder]) begin
        $display("ERROR %s: decoder %0d has %0d words written beyond its chunks at %0t", name, decoder,
                 10'(rb_write_pointer[decoder] - consumer_read[decoder]), $time);
        errors++;
      end
    end
  endtask

  // Stream reset seen by the parser at the edges delay + 1 to delay + length
  // after now, driven from falling edges to keep it clear of the derived
  // parser clock
  task automatic stream_reset(input int delay, input int length);
    @(negedge clk_core);
    repeat (delay) @(negedge clk_core);
    rx_in_reset = 1'b1;
    repeat (length) @(negedge clk_core);
    rx_in_reset = 1'b0;
  endtask

  task automatic check_drops(input string name, input int drops_start, input int expected_count);
    repeat (4) @(posedge clk_core);
    if (drops - drops_start != expected_count) begin
      $display("ERROR %s: %0d drops counted, expected %0d at %0t", name, drops - drops_start, expected_count, $time);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("chunks=%d", chunk_count));
    void'($urandom(seed));
    for (int decoder = 0; decoder < DECODER_COUNT; decoder++) begin
      next_tag[decoder] = 4'd0;
    end
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk_core);
    rst_n = 1'b1;

    // Random chunks: mostly good, some short, long, oversize, unbound or out of sequence
    for (int index = 0; index < chunk_count; index++) begin
      int          kind;
      logic [3:0]  source;
      logic        column;
      logic [8:0]  y_words;
      logic [8:0]  co_words;
      logic [8:0]  cg_words;
      int          total;
      int          actual;

      kind = $urandom % 20;
      source = ($urandom % 2) ? 4'd1 : 4'd2;
      column = (source == 4'd2);
      if (kind == 0) begin
        column = !column;
      end else if (kind == 1) begin
        source = 4'd3;
      end
      if (kind == 2) begin
        y_words = 9'd200 + 9'($urandom % 100);
        co_words = 9'd150;
        cg_words = 9'd140;
      end else if (kind == 3) begin
        y_words = 9'd160;
        co_words = 9'd160;
        cg_words = 9'd160;
      end else if (kind == 4) begin
        y_words = 9'd0;
        co_words = 9'd0;
        cg_words = 9'd0;
      end else begin
        y_words = 9'($urandom % 40);
        co_words = 9'($urandom % 20);
        cg_words = 9'($urandom % 20);
      end
      total = y_words + co_words + cg_words;
      actual = total;
      if (kind == 5 || kind == 6) begin
        actual = (total > 0) ? $urandom % total : 0;
      end else if (kind == 10) begin
        actual = 0;
      end else if (kind == 7 || kind == 8) begin
        actual = total + 1 + $urandom % 9;
      end
      make_chunk(source, column, ($urandom % 8) == 0, y_words, co_words, cg_words, actual, kind != 9, 1'b0);
    end
    wait_idle();

    // Aborts mid-chunk: every chunk here starts a picture, so the tag
    // sequence does not depend on how far the cut chunk got
    for (int index = 0; index < 20; index++) begin
      int cut;
      make_chunk(4'd1 + 4'(index % 2), index % 2, 1'b1, 9'd100, 9'd60, 9'd40, 200, 1'b1, 1'b1);
      cut = 2 + $urandom % 120;
      repeat (cut) @(posedge clk_core);
      rx_in_reset <= 1'b1;
      abort_request <= 1'b1;
      aborts++;
      repeat (1 + $urandom % 6) @(posedge clk_core);
      abort_request <= 1'b0;
      rx_in_reset <= 1'b0;
      make_chunk(4'd1 + 4'(index % 2), index % 2, 1'b1, 9'd10, 9'd3, 9'd5, 18, 1'b1, 1'b0);
      wait_idle();
    end

    // Directed cases at the stream reset and at empty last beats, each
    // chunk with its right tag
    begin
      int drops_start;
      int target;
      int room_resets = 0;
      int late_resets = 0;
      int cut_resets = 0;
      string name;

      // A one-beat header-only chunk waits in the header check for a
      // descriptor entry of decoder 0, while the stream resets. Its beat
      // was taken, so its descriptor must still go out and nothing drops.
      for (int length = 1; length <= 8; length *= 2) begin
        drops_start = drops;
        consumer_hold[0] = 1'b1;
        for (int filler = 0; filler < 4; filler++) begin
          make_chunk(4'd1, 1'b0, 1'b0, 9'd2, 9'd0, 9'd1, 3, 1'b1, 1'b0);
        end
        make_chunk(4'd1, 1'b0, 1'b0, 9'd0, 9'd0, 9'd0, 0, 1'b1, 1'b0);
        wait (beats.size() == 0);
        repeat (30) @(posedge clk_core);
        if (!busy || 10'(rb_write_pointer[0] - consumer_read[0]) != 10'd12) begin
          $display("ERROR descriptor room: fillers not written or parser idle at %0t", $time);
          errors++;
        end
        stream_reset(0, length);
        repeat (6) @(posedge clk_core);
        consumer_hold[0] = 1'b0;
        make_chunk(4'd1, 1'b0, 1'b0, 9'd3, 9'd2, 9'd1, 6, 1'b1, 1'b0);
        name = $sformatf("header-only chunk waiting for a descriptor, stream reset for %0d cycles", length);
        wait_quiet(name);
        check_drops(name, drops_start, 0);
        room_resets++;
      end

      // The same with the packet still open: the held header's beat is
      // finished, then zero words to the declared length and one drop
      for (int length = 1; length <= 8; length *= 2) begin
        drops_start = drops;
        consumer_hold[0] = 1'b1;
        for (int filler = 0; filler < 4; filler++) begin
          make_chunk(4'd1, 1'b0, 1'b0, 9'd1, 9'd1, 9'd0, 2, 1'b1, 1'b0);
        end
        make_chunk(4'd1, 1'b0, 1'b0, 9'd4, 9'd3, 9'd2, 3, 1'b1, 1'b0, 1'b0, 1'b1);
        wait (beats.size() == 0);
        repeat (30) @(posedge clk_core);
        if (!busy || 10'(rb_write_pointer[0] - consumer_read[0]) != 10'd8) begin
          $display("ERROR descriptor room: fillers not written or parser idle at %0t", $time);
          errors++;
        end
        stream_reset(0, length);
        repeat (6) @(posedge clk_core);
        consumer_hold[0] = 1'b0;
        make_chunk(4'd1, 1'b0, 1'b0, 9'd3, 9'd2, 9'd1, 6, 1'b1, 1'b0);
        name = $sformatf("open packet waiting for a descriptor, stream reset for %0d cycles", length);
        wait_quiet(name);
        check_drops(name, drops_start, 1);
        room_resets++;
      end

      // A whole two-beat chunk, with the stream reset from 0 to 4 cycles
      // after its last beat was taken, while its words are still going
      // into the rate buffer. Nothing is lost.
      for (int payload = 5; payload <= 6; payload++) begin
        for (int delay = 0; delay <= 4; delay++) begin
          drops_start = drops;
          target = packets_taken + 1;
          make_chunk(4'd1 + 4'(delay % 2), 1'(delay % 2), 1'b0, 9'(payload - 2), 9'd1, 9'd1, payload, 1'b1, 1'b0);
          wait (packets_taken == target);
          stream_reset(delay, 1 + delay % 3);
          make_chunk(4'd1 + 4'(delay % 2), 1'(delay % 2), 1'b0, 9'd2, 9'd2, 9'd2, 6, 1'b1, 1'b0);
          name = $sformatf("whole chunk of %0d words, stream reset %0d cycles after its last beat", payload, delay);
          wait_quiet(name);
          check_drops(name, drops_start, 0);
          late_resets++;
        end
      end

      // A chunk of 20 declared words whose first one or two beats are
      // taken and whose later beats never come. The stream resets while
      // the packet is open, and a new packet follows the reset. The cut
      // chunk gets its taken words, then zero words, and one drop.
      for (int sent = 3; sent <= 7; sent += 4) begin
        for (int delay = 0; delay <= 10; delay++) begin
          drops_start = drops;
          target = beats_taken + (sent + 1) / 4;
          make_chunk(4'd1 + 4'(delay % 2), 1'(delay % 2), 1'b0, 9'd12, 9'd4, 9'd4, sent, 1'b1, 1'b0, 1'b0, 1'b1);
          wait (beats_taken == target);
          stream_reset(delay, 1 + delay % 4);
          make_chunk(4'd1 + 4'(delay % 2), 1'(delay % 2), 1'b0, 9'd5, 9'd0, 9'd2, 7, 1'b1, 1'b0);
          name = $sformatf("chunk cut after %0d words, stream reset %0d cycles after its last beat taken", sent, delay);
          wait_quiet(name);
          check_drops(name, drops_start, 1);
          cut_resets++;
        end
      end

      // Open packets whose every declared word was taken: a whole chunk
      // whose closing empty beat is lost, which drops nothing, and a long
      // one cut in its extra words, which drops once
      for (int delay = 0; delay <= 3; delay++) begin
        drops_start = drops;
        target = beats_taken + 2;
        make_chunk(4'd1 + 4'(delay % 2), 1'(delay % 2), 1'b0, 9'd4, 9'd2, 9'd1, 7, 1'b1, 1'b0, 1'b0, 1'b1);
        wait (beats_taken == target);
        stream_reset(delay, 2);
        make_chunk(4'd1 + 4'(delay % 2), 1'(delay % 2), 1'b0, 9'd2, 9'd1, 9'd2, 5, 1'b1, 1'b0);
        name = $sformatf("whole chunk without its empty last beat, stream reset %0d cycles after its last word beat", delay);
        wait_quiet(name);
        check_drops(name, drops_start, 0);

        drops_start = drops;
        target = beats_taken + 3;
        make_chunk(4'd1 + 4'(delay % 2), 1'(delay % 2), 1'b0, 9'd2, 9'd1, 9'd0, 9, 1'b1, 1'b0, 1'b0, 1'b1);
        wait (beats_taken == target);
        stream_reset(delay, 2);
        make_chunk(4'd1 + 4'(delay % 2), 1'(delay % 2), 1'b0, 9'd2, 9'd1, 9'd2, 5, 1'b1, 1'b0);
        name = $sformatf("long packet cut in its extra words, stream reset %0d cycles after its third beat", delay);
        wait_quiet(name);
        check_drops(name, drops_start, 1);
        cut_resets += 2;
      end
      $display("chunk_parser: stream resets with a chunk waiting for a descriptor %0d, after a whole chunk %0d, in an open packet %0d",
               room_resets, late_resets, cut_resets);

      // Packets ending with a beat that carries no word, after chunks that
      // fill whole beats, and after a header-only chunk
      drops_start = drops;
      make_chunk(4'd1, 1'b0, 1'b0, 9'd3, 9'd0, 9'd0, 3, 1'b1, 1'b0, 1'b1);
      make_chunk(4'd2, 1'b1, 1'b0, 9'd2, 9'd3, 9'd2, 7, 1'b1, 1'b0, 1'b1);
      make_chunk(4'd1, 1'b0, 1'b0, 9'd0, 9'd0, 9'd0, 0, 1'b1, 1'b0, 1'b1);
      make_chunk(4'd2, 1'b1, 1'b0, 9'd5, 9'd4, 9'd2, 11, 1'b1, 1'b0, 1'b1);
      make_chunk(4'd2, 1'b1, 1'b0, 9'd0, 9'd0, 9'd0, 0, 1'b1, 1'b0, 1'b1);
      make_chunk(4'd1, 1'b0, 1'b0, 9'd7, 9'd4, 9'd4, 15, 1'b1, 1'b0, 1'b1);
      make_chunk(4'd1, 1'b0, 1'b0, 9'd0, 9'd0, 9'd0, 0, 1'b1, 1'b0, 1'b1);
      make_chunk(4'd1, 1'b0, 1'b0, 9'd2, 9'd1, 9'd0, 3, 1'b1, 1'b0);
      wait_quiet("empty last beat");
      check_drops("empty last beat", drops_start, 0);

      // Packets with present words past their declared length drop once each
      drops_start = drops;
      make_chunk(4'd1, 1'b0, 1'b0, 9'd3, 9'd0, 9'd0, 5, 1'b1, 1'b0);
      make_chunk(4'd2, 1'b1, 1'b0, 9'd1, 9'd1, 9'd0, 3, 1'b1, 1'b0);
      make_chunk(4'd1, 1'b0, 1'b0, 9'd2, 9'd1, 9'd0, 7, 1'b1, 1'b0, 1'b1);
      make_chunk(4'd2, 1'b1, 1'b0, 9'd0, 9'd0, 9'd0, 2, 1'b1, 1'b0);
      make_chunk(4'd1, 1'b0, 1'b0, 9'd0, 9'd0, 9'd0, 3, 1'b1, 1'b0, 1'b1);
      make_chunk(4'd2, 1'b1, 1'b0, 9'd3, 9'd0, 9'd0, 4, 1'b1, 1'b0, 1'b1);
      make_chunk(4'd1, 1'b0, 1'b0, 9'd2, 9'd1, 9'd0, 3, 1'b1, 1'b0);
      wait_quiet("long packets");
      check_drops("long packets", drops_start, 6);
      $display("chunk_parser: empty last beats and long packets checked");
    end

    repeat (50) @(posedge clk_core);
    if (drops < expected_drops || drops > expected_drops + aborts) begin
      $display("ERROR %0d drops counted, expected %0d to %0d", drops, expected_drops, expected_drops + aborts);
      errors++;
    end
    if (tag_errors != expected_tag_errors) begin
      $display("ERROR %0d tag errors counted, expected %0d", tag_errors, expected_tag_errors);
      errors++;
    end
    if (busy) begin
      $display("ERROR parser still busy");
      errors++;
    end
    $display("chunk_parser: %0d chunks checked, %0d drops, %0d tag errors, %0d aborts, %0d errors",
             chunks_checked, drops, tag_errors, aborts, errors);
    if (errors != 0) begin
      $fatal(1, "chunk_parser FAIL");
    end
    $display("chunk_parser PASS");
    $finish;
  end

  // A hung parser must not hang the run
  initial begin
    #20ms;
    $fatal(1, "chunk_parser FAIL: timeout");
  end

endmodule
