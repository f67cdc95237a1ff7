// One lane of the mosaic writer packs scaled RGB888 pixels into 32-bit words,
// four pixels in three words, with every scaled line starting on a new word.
// Words queue for the window buffer's write port, and every run of up to 64
// words of a line (one 256-byte block of the frame buffer) leaves a burst
// descriptor. A pixel that both completes a word and ends its line leaves the
// line's partial word for the next cycle, so at most one word and one
// descriptor are made per cycle.
module mosaic_packer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sp_valid,
  output logic        sp_ready,
  input  logic [23:0] sp_pixel,
  input  logic        sp_line_end,
  input  logic [10:0] sp_line,
  input  logic [23:0] sp_wbase,
  input  logic [15:0] sp_wstride,

  output logic        word_valid,
  input  logic        word_pop,
  output logic [31:0] word_data,

  output logic        desc_valid,
  input  logic        desc_pop,
  output logic [23:0] desc_block,
  output logic [7:0]  desc_bytes,

  output logic        busy
);

  // Queue state
  logic [1:0]  word_count;
  logic [1:0]  desc_count;
  logic        word_room;
  logic        desc_room;
  logic        flush_pending;
  logic        accept;
  logic        flush;

  assign word_room = (word_count != 2'd2);
  assign desc_room = (desc_count != 2'd2);
  assign sp_ready = ~flush_pending & word_room & desc_room;
  assign accept = sp_valid & sp_ready;
  assign flush = flush_pending & word_room & desc_room;

  // Packing
  logic [1:0]  phase;
  logic [23:0] hold;
  logic        in_line;
  logic [8:0]  line_words;
  logic [7:0]  line_bytes;
  logic [23:0] line_block;
  logic        emit;
  logic [31:0] emit_data;
  logic        line_done;
  logic        leave_partial;

  always_comb begin
    emit_data = {8'd0, hold};
    leave_partial = 1'b0;
    case (phase)
      2'd0: begin
        emit_data = {8'd0, sp_pixel};
      end
      2'd1: begin
        emit_data = {sp_pixel[7:0], hold};
        leave_partial = 1'b1;
      end
      2'd2: begin
        emit_data = {sp_pixel[15:0], hold[15:0]};
        leave_partial = 1'b1;
      end
      default: begin
        emit_data = {sp_pixel, hold[7:0]};
      end
    endcase
    if (flush) begin
      emit_data = {8'd0, hold};
    end
  end

  assign emit = flush | (accept & ((phase != 2'd0) | sp_line_end));
  assign line_done = flush | (accept & sp_line_end & ~leave_partial);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      in_line <= 1'b0;
      flush_pending <= 1'b0;
      line_words <= 9'd0;
      line_bytes <= 8'd0;
    end else begin
      if (accept) begin
        phase <= sp_line_end ? 2'd0 : phase + 2'd1;
        in_line <= ~sp_line_end;
        flush_pending <= sp_line_end & leave_partial;
        line_bytes <= line_bytes + 8'd3;
      end else if (flush) begin
        flush_pending <= 1'b0;
      end
      if (line_done) begin
        line_words <= 9'd0;
        line_bytes <= 8'd0;
      end else if (emit) begin
        line_words <= line_words + 9'd1;
      end
    end
  end

  // Partial bytes of the next word; the high bytes are zero after a line end
  always_ff @(posedge clk) begin
    if (accept) begin
      case (phase)
        2'd0: hold <= sp_pixel;
        2'd1: hold <= {8'd0, sp_pixel[23:8]};
        2'd2: hold <= {16'd0, sp_pixel[23:16]};
        default: hold <= 24'd0;
      endcase
    end
  end

  // Line address in 256-byte blocks
  logic [23:0] start_block;
  logic [23:0] current_block;

  assign start_block = (sp_line == 11'd0) ? sp_wbase : line_block + 24'(sp_wstride);
  assign current_block = (in_line | flush_pending) ? line_block + 24'(line_words[8:6]) : start_block;

  always_ff @(posedge clk) begin
    if (accept && !in_line) begin
      line_block <= start_block;
    end
  end

  // Burst close: the 64th word of a block or the last word of the line
  logic        close;
  logic [7:0]  close_bytes;

  assign close = emit & (line_done | (line_words[5:0] == 6'd63));
  assign close_bytes = !line_done ? 8'd0 : (flush ? line_bytes : line_bytes + 8'd3);

  // Word queue, two entries
  logic [31:0] word_entry [2];
  logic        word_write_slot;
  logic        word_read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 2'd0;
      word_write_slot <= 1'b0;
      word_read_slot <= 1'b0;
    end else begin
      word_count <= word_count + 2'(emit) - 2'(word_pop);
      if (emit) begin
        word_write_slot <= ~word_write_slot;
      end
      if (word_pop) begin
        word_read_slot <= ~word_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_entry[word_write_slot] <= emit_data;
    end
  end

  assign word_valid = (word_count != 2'd0);
  assign word_data = word_entry[word_read_slot];

  // Descriptor queue, two entries
  logic [31:0] desc_entry [2];
  logic        desc_write_slot;
  logic        desc_read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count <= 2'd0;
      desc_write_slot <= 1'b0;
      desc_read_slot <= 1'b0;
    end else begin
      desc_count <= desc_count + 2'(close) - 2'(desc_pop);
      if (close) begin
        desc_write_slot <= ~desc_write_slot;
      end
      if (desc_pop) begin
        desc_read_slot <= ~desc_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      desc_entry[desc_write_slot] <= {current_block, close_bytes};
    end
  end

  assign desc_valid = (desc_count != 2'd0);
  assign desc_block = desc_entry[desc_read_slot][31:8];
  assign desc_bytes = desc_entry[desc_read_slot][7:0];

  assign busy = word_valid | desc_valid | flush_pending;

endmodule
