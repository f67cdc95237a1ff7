// The parser takes one stream beat at a time and handles its present words
// one per cycle. A chunk's header is checked in two cycles, then the chunk
// is steered to the decoder bound to its source and column: its descriptor
// is pushed first, and its payload words follow into that decoder's rate
// buffer. Short chunks are completed with zero words, the extra words of
// long chunks and whole unbound or oversize chunks are dropped. A stream
// reset loses only the beats still in the FIFO: the parser finishes the beat
// it holds and zero-fills the rest of a chunk that it cut.
module chunk_parser #(
  parameter int DECODER_COUNT = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [127:0]                   in_data,
  input  logic [15:0]                    in_keep,
  input  logic                           in_last,
  input  logic [3:0]                     in_id,
  input  logic                           in_first,
  input  logic                           rx_in_reset,

  input  logic [DECODER_COUNT-1:0]       bind_enable,
  input  logic [DECODER_COUNT-1:0][3:0]  bind_source,
  input  logic [DECODER_COUNT-1:0]       bind_column,

  output logic [DECODER_COUNT-1:0]       rb_write_enable,
  output logic [DECODER_COUNT-1:0][8:0]  rb_write_address,
  output logic [DECODER_COUNT-1:0][31:0] rb_write_data,
  output logic [DECODER_COUNT-1:0][9:0]  rb_write_pointer,
  input  logic [DECODER_COUNT-1:0][9:0]  rb_free_pointer,

  output logic [DECODER_COUNT-1:0]       desc_valid,
  output logic [DECODER_COUNT-1:0][41:0] desc_data,
  input  logic [DECODER_COUNT-1:0][2:0]  desc_read_pointer,

  output logic                           busy,
  output logic                           drop_pulse,
  output logic                           tag_error_pulse
);

  localparam int TARGET_WIDTH = (DECODER_COUNT > 1) ? $clog2(DECODER_COUNT) : 1;
  localparam logic [10:0] LARGEST_CHUNK = 11'd480;

  typedef enum logic [2:0] {
    HEADER,
    CHECK,
    PAYLOAD,
    FILL,
    TRAIL,
    DISCARD
  } state_t;

  state_t                   state;
  state_t                   state_next;

  // Held beat
  logic                     held_valid;
  logic                     held_valid_next;
  logic [127:0]             held_data;
  logic [3:0]               held_present;
  logic [3:0]               held_present_next;
  logic                     held_last;
  logic                     held_ends;
  logic [3:0]               held_id;
  logic                     held_first;
  logic [1:0]               word_index;
  logic [31:0]              word;
  logic [3:0]               word_bit;
  logic                     word_available;
  logic                     word_ends_packet;
  logic                     take_word;
  logic                     take_beat;
  logic                     release_beat;

  always_comb begin
    casez (held_present)
      4'b???1: word_index = 2'd0;
      4'b??10: word_index = 2'd1;
      4'b?100: word_index = 2'd2;
      default: word_index = 2'd3;
    endcase
  end

  assign word = held_data[32 * word_index +: 32];
  assign word_bit = 4'b0001 << word_index;
  assign word_available = held_valid && (held_present != 4'b0000);
  assign word_ends_packet = held_ends && (held_present == word_bit);

  // Stream cut by its reset. The beat held, if any, is then the last one of
  // its packet that the parser will see, and the chunk must not continue
  // with beats of a later packet.
  logic                     packet_open;
  logic                     cut;
  logic                     cut_now;

  assign cut_now = cut || (rx_in_reset && packet_open);
  assign held_ends = held_last || cut_now;

  // Header fields
  logic [8:0]               header_y_words;
  logic [8:0]               header_co_words;
  logic [8:0]               header_cg_words;
  logic                     header_column;
  logic [3:0]               header_tag;
  logic [10:0]              header_total;

  assign header_y_words = word[8:0];
  assign header_co_words = word[17:9];
  assign header_cg_words = word[26:18];
  assign header_column = word[27];
  assign header_tag = word[31:28];
  assign header_total = 11'(header_y_words) + 11'(header_co_words) + 11'(header_cg_words);

  // Registered header checks
  logic [9:0]               check_total;
  logic                     check_oversize;
  logic                     check_bound;
  logic [TARGET_WIDTH-1:0]  check_target;
  logic [TARGET_WIDTH-1:0]  match_target;
  logic                     match_found;

  always_comb begin
    match_found = 1'b0;
    match_target = '0;
    for (int decoder = DECODER_COUNT - 1; decoder >= 0; decoder--) begin
      if (bind_enable[decoder] && bind_source[decoder] == held_id && bind_column[decoder] == header_column) begin
        match_found = 1'b1;
        match_target = TARGET_WIDTH'(decoder);
      end
    end
  end

  // Chunk in progress
  logic [TARGET_WIDTH-1:0]  target;
  logic [TARGET_WIDTH-1:0]  target_next;
  logic [9:0]               remaining;
  logic [9:0]               remaining_next;
  logic                     write_word;
  logic                     write_zero;
  logic                     push_descriptor;
  logic                     drop_next;

  // Space and descriptor room
  logic [DECODER_COUNT-1:0]      space;
  logic [DECODER_COUNT-1:0][9:0] issue_pointer;
  logic [DECODER_COUNT-1:0][2:0] desc_write_pointer;
  logic [DECODER_COUNT-1:0]      desc_room;
  logic [DECODER_COUNT-1:0][3:0] last_tag;
  logic [3:0]                    expected_tag;

  for (genvar decoder = 0; decoder < DECODER_COUNT; decoder++) begin : g_room
    logic [2:0] desc_count;

    assign desc_count = desc_write_pointer[decoder] - desc_read_pointer[decoder];
    assign desc_room[decoder] = (desc_count != 3'd4);
    assign desc_valid[decoder] = (desc_write_pointer[decoder] != desc_read_pointer[decoder]);
  end

  assign expected_tag = held_first ? 4'd0 : last_tag[check_target] + 4'd1;

  // Chunk steps
  always_comb begin
    state_next = state;
    target_next = target;
    remaining_next = remaining;
    take_word = 1'b0;
    take_beat = 1'b0;
    write_word = 1'b0;
    write_zero = 1'b0;
    push_descriptor = 1'b0;
    drop_next = 1'b0;

    case (state)
      HEADER: begin
        if (word_available) begin
          state_next = CHECK;
        end else if (held_valid) begin
          take_beat = 1'b1;
          drop_next = held_ends;
        end
      end

      CHECK: begin
        target_next = check_target;
        if (check_oversize || !check_bound) begin
          take_word = 1'b1;
          drop_next = 1'b1;
          state_next = word_ends_packet ? HEADER : DISCARD;
        end else if (desc_room[check_target]) begin
          take_word = 1'b1;
          push_descriptor = 1'b1;
          remaining_next = check_total;
          if (check_total == 10'd0) begin
            state_next = word_ends_packet ? HEADER : TRAIL;
          end else begin
            drop_next = word_ends_packet;
            state_next = word_ends_packet ? FILL : PAYLOAD;
          end
        end
      end

      PAYLOAD: begin
        if (word_available && space[target]) begin
          take_word = 1'b1;
          write_word = 1'b1;
          remaining_next = remaining - 10'd1;
          if (remaining == 10'd1) begin
            state_next = word_ends_packet ? HEADER : TRAIL;
          end else if (word_ends_packet) begin
            drop_next = 1'b1;
            state_next = FILL;
          end
        end else if (held_valid && !word_available) begin
          take_beat = 1'b1;
          if (held_ends) begin
            drop_next = 1'b1;
            state_next = FILL;
          end
        end else if (!held_valid && cut_now) begin
          drop_next = 1'b1;
          state_next = FILL;
        end
      end

      FILL: begin
        if (space[target]) begin
          write_zero = 1'b1;
          remaining_next = remaining - 10'd1;
          if (remaining == 10'd1) begin
            state_next = HEADER;
          end
        end
      end

      // Beats after a chunk's last declared word; a present word in them
      // makes the chunk long
      TRAIL: begin
        if (held_valid) begin
          take_beat = 1'b1;
          drop_next = word_available;
          if (held_ends) begin
            state_next = HEADER;
          end else if (word_available) begin
            state_next = DISCARD;
          end
        end else if (cut_now) begin
          state_next = HEADER;
        end
      end

      DISCARD: begin
        if (held_valid) begin
          take_beat = 1'b1;
          if (held_ends) begin
            state_next = HEADER;
          end
        end else if (cut_now) begin
          state_next = HEADER;
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  // Beat hand-over: the next beat loads as the held one is used up
  assign release_beat = take_beat || (take_word && (held_present == word_bit));
  assign in_ready = (!held_valid || release_beat) && !rx_in_reset;
  assign held_present_next = take_word ? (held_present & ~word_bit) : held_present;

  always_comb begin
    held_valid_next = held_valid && !release_beat;
    if (in_valid && in_ready) begin
      held_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_present <= 4'b0000;
    end else begin
      held_valid <= held_valid_next;
      if (in_valid && in_ready) begin
        held_present <= {&in_keep[15:12], &in_keep[11:8], &in_keep[7:4], &in_keep[3:0]};
      end else if (release_beat) begin
        held_present <= 4'b0000;
      end else begin
        held_present <= held_present_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      held_data <= in_data;
      held_last <= in_last;
      held_id <= in_id;
      held_first <= in_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (rx_in_reset) begin
        packet_open <= 1'b0;
      end else if (in_valid && in_ready) begin
        packet_open <= !in_last;
      end
      cut <= cut_now && held_valid && !release_beat;
    end
  end

  // Header checks, registered for the CHECK cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_total <= '0;
      check_oversize <= 1'b0;
      check_bound <= 1'b0;
      check_target <= '0;
    end else if (state == HEADER) begin
      check_total <= header_total[9:0];
      check_oversize <= (header_total > LARGEST_CHUNK);
      check_bound <= match_found;
      check_target <= match_target;
    end
  end

  // Control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      target <= '0;
      remaining <= '0;
      drop_pulse <= 1'b0;
      tag_error_pulse <= 1'b0;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      target <= target_next;
      remaining <= remaining_next;
      drop_pulse <= drop_next;
      tag_error_pulse <= push_descriptor && (header_tag != expected_tag);
      busy <= (state_next != HEADER) || held_valid_next || write_word || write_zero || drop_next || push_descriptor;
    end
  end

  // Rate-buffer writes. The pointer seen by the decoder moves one cycle
  // after the write enable, once the macro has taken the word, so the
  // decoder never reads a word in the cycle it is written.
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (write_word || write_zero) begin
      write_data <= write_zero ? 32'd0 : word;
    end
  end

  for (genvar decoder = 0; decoder < DECODER_COUNT; decoder++) begin : g_decoder
    logic       write_here;
    logic [9:0] held_words;

    assign write_here = (write_word || write_zero) && (target == TARGET_WIDTH'(decoder));
    assign held_words = issue_pointer[decoder] - rb_free_pointer[decoder];
    assign rb_write_address[decoder] = rb_write_pointer[decoder][8:0];
    assign rb_write_data[decoder] = write_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rb_write_enable[decoder] <= 1'b0;
        rb_write_pointer[decoder] <= '0;
        issue_pointer[decoder] <= '0;
        space[decoder] <= 1'b0;
      end else begin
        rb_write_enable[decoder] <= write_here;
        rb_write_pointer[decoder] <= rb_write_pointer[decoder] + 10'(rb_write_enable[decoder]);
        issue_pointer[decoder] <= issue_pointer[decoder] + 10'(write_here);
        // One word short of the limit, because this cycle's write is not
        // yet counted in the registered flag
        space[decoder] <= (held_words < 10'd511);
      end
    end

    // Descriptor FIFO and line-tag tracking
    logic       push_here;
    logic [41:0] desc_entry [4];

    assign push_here = push_descriptor && (check_target == TARGET_WIDTH'(decoder));
    assign desc_data[decoder] = desc_entry[desc_read_pointer[decoder][1:0]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_write_pointer[decoder] <= '0;
        last_tag[decoder] <= 4'hF;
      end else if (push_here) begin
        desc_write_pointer[decoder] <= desc_write_pointer[decoder] + 3'd1;
        last_tag[decoder] <= header_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (push_here) begin
        desc_entry[desc_write_pointer[decoder][1:0]] <= {held_first, header_tag, issue_pointer[decoder],
                                                         header_y_words, header_co_words, header_cg_words};
      end
    end
  end

endmodule
