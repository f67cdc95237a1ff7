// One lane of the mosaic writer packs scaled RGB888 pixels into 32-bit words,
// four pixels in three words, with every scaled line starting on a new word.
// Words queue for the window buffer's write port. A line starts on a 16-byte
// address, and its words up to each 256-byte address boundary and up to its
// end form one burst, for which a descriptor is queued. A pixel that both
// completes a word and ends its line leaves the line's partial word for the
// next cycle, so at most one word and one descriptor are made per cycle.
module mosaic_packer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sp_valid,
  output logic        sp_ready,
  input  logic [23:0] sp_pixel,
  input  logic        sp_line_end,
  input  logic [10:0] sp_line,
  input  logic [27:0] sp_wbase,
  input  logic [19:0] sp_wstride,

  output logic        word_valid,
  input  logic        word_pop,
  output logic [31:0] word_data,

  output logic        desc_valid,
  input  logic        desc_pop,
  output logic [27:0] desc_address,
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

  // Position in the frame buffer, in 16-byte units for the line and within
  // the current 256-byte block for the next word and byte
  logic [27:0] line_address;
  logic [5:0]  block_word;
  logic [7:0]  block_byte;
  logic [3:0]  blocks_done;
  logic        line_open;
  logic [27:0] start_address;
  logic [27:0] current_address;
  logic [5:0]  current_word;
  logic [7:0]  current_byte;
  logic [3:0]  current_blocks;

  assign line_open = in_line | flush_pending;
  assign start_address = (sp_line == 11'd0) ? sp_wbase : line_address + 28'(sp_wstride);
  assign current_address = line_open ? line_address : start_address;
  assign current_word = line_open ? block_word : {current_address[3:0], 2'd0};
  assign current_byte = line_open ? block_byte : {current_address[3:0], 4'd0};
  assign current_blocks = line_open ? blocks_done : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      in_line <= 1'b0;
      flush_pending <= 1'b0;
    end else if (accept) begin
      phase <= sp_line_end ? 2'd0 : phase + 2'd1;
      in_line <= ~sp_line_end;
      flush_pending <= sp_line_end & leave_partial;
    end else if (flush) begin
      flush_pending <= 1'b0;
    end
  end

  // A burst closes with the last word before a block boundary or of the line
  logic        block_end;
  logic        close;
  logic [7:0]  burst_first_byte;
  logic [7:0]  burst_end_byte;
  logic [7:0]  close_bytes;
  logic [27:0] close_address;

  assign block_end = (current_word == 6'd63);
  assign close = emit & (line_done | block_end);
  assign burst_first_byte = (current_blocks == 4'd0) ? {current_address[3:0], 4'd0} : 8'd0;
  assign burst_end_byte = !line_done ? 8'd0 : (flush ? block_byte : current_byte + 8'd3);
  assign close_bytes = burst_end_byte - burst_first_byte;
  assign close_address = (current_blocks == 4'd0) ? current_address : {line_address[27:4] + 24'(blocks_done), 4'd0};

  always_ff @(posedge clk) begin
    if (accept || flush) begin
      line_address <= current_address;
      block_word <= current_word + 6'(emit);
      block_byte <= accept ? current_byte + 8'd3 : current_byte;
      blocks_done <= current_blocks + 4'(emit & block_end);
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
  logic [35:0] desc_entry [2];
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
      desc_entry[desc_write_slot] <= {close_address, close_bytes};
    end
  end

  assign desc_valid = (desc_count != 2'd0);
  assign desc_address = desc_entry[desc_read_slot][35:8];
  assign desc_bytes = desc_entry[desc_read_slot][7:0];

  assign busy = word_valid | desc_valid | flush_pending;

endmodule
