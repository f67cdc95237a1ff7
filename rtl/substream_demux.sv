// Feeds the three funnels from the rate buffer. At a line start it takes the
// chunk descriptor and sets one read pointer per segment. Each cycle it reads
// one word, round robin, for a lane whose FIFO has room, never past the
// segment's end or the parser's write pointer. When the line has been parsed
// it waits for its reads to land and for the whole chunk to be written, and
// then frees the chunk's words.
module substream_demux #(
  parameter int FIFO_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [41:0] desc_data,
  output logic [2:0]  desc_read_pointer,

  input  logic [9:0]  rb_write_pointer,
  output logic [9:0]  rb_free_pointer,
  output logic        rb_read_enable,
  output logic [8:0]  rb_read_address,
  input  logic [31:0] rb_read_data,

  input  logic        line_start,
  input  logic        line_parsed,
  output logic        retire,

  output logic [2:0]  word_valid,
  output logic [31:0] word_data [3],
  input  logic [2:0]  word_take,
  output logic [2:0]  segment_done
);

  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // Descriptor fields
  logic [9:0] desc_start;
  logic [8:0] desc_words [3];

  assign desc_start = desc_data[36:27];
  assign desc_words[0] = desc_data[26:18];
  assign desc_words[1] = desc_data[17:9];
  assign desc_words[2] = desc_data[8:0];

  // Chunk state
  logic       active;
  logic       draining;
  logic [9:0] chunk_start;
  logic [9:0] chunk_words;
  logic [9:0] pointer [3];
  logic [8:0] remaining [3];

  // Reads in flight at the address, the macro and the wrapper register
  logic       issue_valid;
  logic [1:0] issue_lane;

  assign issue_valid = rb_read_enable;
  logic       macro_valid;
  logic [1:0] macro_lane;
  logic       data_valid;
  logic [1:0] data_lane;

  // Lane FIFOs, head in entry 0
  logic [31:0]           fifo_data [3][FIFO_DEPTH];
  logic [COUNT_BITS-1:0] fifo_count [3];

  logic [1:0] in_flight [3];
  logic [2:0] eligible;
  logic [2:0] grant;
  logic [1:0] last_grant;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [9:0] ahead;
      in_flight[k] = 2'(issue_valid && issue_lane == 2'(k))
                   + 2'(macro_valid && macro_lane == 2'(k))
                   + 2'(data_valid && data_lane == 2'(k));
      ahead = rb_write_pointer - pointer[k];
      eligible[k] = active && !draining && (remaining[k] != 0)
                 && (int'(fifo_count[k]) + int'(in_flight[k]) < FIFO_DEPTH)
                 && (ahead != 0) && (ahead <= 10'd512);
      segment_done[k] = (remaining[k] == 0) && (in_flight[k] == 0) && (fifo_count[k] == 0);
      word_valid[k] = (fifo_count[k] != 0);
      word_data[k] = fifo_data[k][0];
    end
  end

  // Round robin, starting after the last grant
  always_comb begin
    grant = 3'b000;
    case (last_grant)
      2'd0: begin
        if (eligible[1]) grant = 3'b010;
        else if (eligible[2]) grant = 3'b100;
        else if (eligible[0]) grant = 3'b001;
      end
      2'd1: begin
        if (eligible[2]) grant = 3'b100;
        else if (eligible[0]) grant = 3'b001;
        else if (eligible[1]) grant = 3'b010;
      end
      default: begin
        if (eligible[0]) grant = 3'b001;
        else if (eligible[1]) grant = 3'b010;
        else if (eligible[2]) grant = 3'b100;
      end
    endcase
  end

  logic [1:0] grant_lane;

  assign grant_lane = grant[2] ? 2'd2 : (grant[1] ? 2'd1 : 2'd0);

  // Whole chunk written and every read landed
  logic [9:0] written;
  logic       drained;

  assign written = rb_write_pointer - chunk_start;
  assign drained = draining && !issue_valid && !macro_valid && !data_valid
                && (written >= chunk_words);
  assign retire = drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_read_pointer <= '0;
      rb_free_pointer <= '0;
      active <= 1'b0;
      draining <= 1'b0;
      chunk_start <= '0;
      chunk_words <= '0;
      last_grant <= 2'd2;
      for (int k = 0; k < 3; k++) begin
        pointer[k] <= '0;
        remaining[k] <= '0;
      end
    end else begin
      if (line_start) begin
        desc_read_pointer <= desc_read_pointer + 3'd1;
        active <= 1'b1;
        draining <= 1'b0;
        chunk_start <= desc_start;
        chunk_words <= 10'(desc_words[0]) + 10'(desc_words[1]) + 10'(desc_words[2]);
        pointer[0] <= desc_start;
        pointer[1] <= desc_start + 10'(desc_words[0]);
        pointer[2] <= desc_start + 10'(desc_words[0]) + 10'(desc_words[1]);
        for (int k = 0; k < 3; k++) begin
          remaining[k] <= desc_words[k];
        end
      end else begin
        if (line_parsed && active) begin
          draining <= 1'b1;
        end
        if (drained) begin
          active <= 1'b0;
          draining <= 1'b0;
          rb_free_pointer <= chunk_start + chunk_words;
          for (int k = 0; k < 3; k++) begin
            remaining[k] <= '0;
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (grant[k]) begin
            pointer[k] <= pointer[k] + 10'd1;
            remaining[k] <= remaining[k] - 9'd1;
          end
        end
        if (grant != 3'b000) begin
          last_grant <= grant_lane;
        end
      end
    end
  end

  // Read pipeline, aligned with the wrapper's registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_read_enable <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      issue_lane <= '0;
      macro_lane <= '0;
      data_lane <= '0;
    end else begin
      rb_read_enable <= (grant != 3'b000);
      issue_lane <= grant_lane;
      macro_valid <= issue_valid;
      macro_lane <= issue_lane;
      data_valid <= macro_valid;
      data_lane <= macro_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_read_address <= '0;
    end else if (grant != 3'b000) begin
      rb_read_address <= pointer[grant_lane][8:0];
    end
  end

  // Lane FIFOs
  logic [2:0] push;
  logic [2:0] pop;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      push[k] = data_valid && (data_lane == 2'(k));
      pop[k] = word_take[k] && (fifo_count[k] != 0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        fifo_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (drained) begin
          fifo_count[k] <= '0;
        end else if (push[k] && !pop[k]) begin
          fifo_count[k] <= fifo_count[k] + 1'b1;
        end else if (pop[k] && !push[k]) begin
          fifo_count[k] <= fifo_count[k] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        if (push[k] && (int'(fifo_count[k]) - int'(pop[k]) == e)) begin
          fifo_data[k][e] <= rb_read_data;
        end else if (pop[k] && (e + 1 < FIFO_DEPTH)) begin
          fifo_data[k][e] <= fifo_data[k][e + 1];
        end
      end
    end
  end

endmodule
