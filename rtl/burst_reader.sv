// The burst reader takes one complete burst at a time from the lanes in
// round robin, pushes its command, then reads its words from the window
// buffer one per cycle and sends them on as 16-byte beats. At most two beats
// are in hand, one in the output register and one being read. When the
// output is stalled, the second beat's last word waits in the macro
// wrapper's read register, because no further read is issued. A clk_mem
// reset drops the burst being read and every beat not yet sent, and frees the
// burst's words.
module burst_reader #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mem_in_reset,

  input  logic [LANES-1:0]       desc_valid,
  output logic [LANES-1:0]       desc_pop,
  input  logic [LANES-1:0][27:0] desc_address,
  input  logic [LANES-1:0][7:0]  desc_bytes,
  input  logic [LANES-1:0][8:0]  written_pointer,
  output logic [LANES-1:0][8:0]  free_pointer,

  output logic                  read_enable,
  output logic [8:0]            read_address,
  input  logic [31:0]           read_data,

  output logic                  cmd_valid,
  input  logic                  cmd_ready,
  output logic [31:0]           cmd_address,
  output logic [4:0]            cmd_beats,

  output logic                  wd_valid,
  input  logic                  wd_ready,
  output logic [127:0]          wd_data,
  output logic [15:0]           wd_strobe,
  output logic                  wd_last,

  input  logic [7:0]            completed_count,
  output logic [7:0]            outstanding,

  output logic                  busy
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [1:0] {
    IDLE,
    COMMAND,
    READING
  } burst_state_t;

  // Burst in hand
  burst_state_t         state;
  logic [LANE_BITS-1:0] lane;
  logic [LANE_BITS-1:0] last_lane;
  logic [6:0]           words;
  logic [3:0]           tail_bytes;
  logic [8:0]           end_pointer;
  logic [5:0]           word_index;

  // Candidates: a descriptor whose words are all in the buffer
  logic [LANES-1:0][8:0] read_pointer;
  logic [LANES-1:0][6:0] head_words;
  logic [LANES-1:0]      candidate;
  logic                  select;
  logic [LANE_BITS-1:0]  pick;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_words[l] = (desc_bytes[l] == 8'd0) ? 7'd64 : 7'((desc_bytes[l] + 9'd3) >> 2);
      candidate[l] = desc_valid[l] & ((written_pointer[l] - read_pointer[l]) >= 9'(head_words[l]));
    end
  end

  // Round robin between two lanes
  if (LANES == 1) begin : g_one_lane
    assign pick = 1'b0;
  end else begin : g_two_lanes
    assign pick = (candidate[0] && candidate[1]) ? ~last_lane : LANE_BITS'(candidate[1]);
  end

  assign select = (state == IDLE) & ~mem_in_reset & ~outstanding[7] & (|candidate);

  // The head descriptor stays in its queue until the command is taken
  logic command_taken;

  assign command_taken = cmd_valid & cmd_ready;
  assign cmd_address = {desc_address[lane], 4'd0};
  assign cmd_beats = (desc_bytes[lane] == 8'd0) ? 5'd16 : 5'((desc_bytes[lane] + 9'd15) >> 4);

  always_comb begin
    desc_pop = '0;
    desc_pop[lane] = command_taken;
  end

  // Reads
  logic       issue;
  logic       beat_start;
  logic       beat_end;
  logic       last_beat;
  logic       last_word;
  logic [1:0] credit;
  logic       abort;

  assign abort = mem_in_reset;
  assign beat_start = (word_index[1:0] == 2'd0);
  assign last_word = (7'(word_index) == words - 7'd1);
  assign beat_end = (word_index[1:0] == 2'd3) | last_word;
  assign last_beat = (word_index[5:2] == 4'((words - 7'd1) >> 2));
  assign issue = (state == READING) & ~abort & (~beat_start | (credit != 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_valid <= 1'b0;
      last_lane <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (select) begin
            state <= COMMAND;
            cmd_valid <= 1'b1;
            last_lane <= pick;
          end
        end
        COMMAND: begin
          if (command_taken) begin
            state <= READING;
            cmd_valid <= 1'b0;
          end
        end
        default: begin
          if (abort || (issue && last_word)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      lane <= pick;
      words <= head_words[pick];
      tail_bytes <= desc_bytes[pick][3:0];
      end_pointer <= read_pointer[pick] + 9'(head_words[pick]);
      word_index <= 6'd0;
    end else if (issue) begin
      word_index <= word_index + 6'd1;
    end
  end

  // Pointers of each lane; a word is free once the macro has sampled its read
  logic [LANE_BITS-1:0] read_lane;

  for (genvar l = 0; l < LANES; l++) begin : g_pointer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[l] <= 9'd0;
        free_pointer[l] <= 9'd0;
      end else begin
        if (abort && state == READING && lane == LANE_BITS'(l)) begin
          read_pointer[l] <= end_pointer;
          free_pointer[l] <= end_pointer;
        end else begin
          if (issue && lane == LANE_BITS'(l)) begin
            read_pointer[l] <= read_pointer[l] + 9'd1;
          end
          if (read_enable && read_lane == LANE_BITS'(l)) begin
            free_pointer[l] <= free_pointer[l] + 9'd1;
          end
        end
      end
    end
  end

  // Read pipeline: request, macro, wrapper register
  logic       fetch_valid;
  logic       data_valid;
  logic [1:0] read_slot;
  logic       read_beat_end;
  logic       read_last_beat;
  logic [3:0] read_beat_bytes;
  logic [1:0] fetch_slot;
  logic       fetch_beat_end;
  logic       fetch_last_beat;
  logic [3:0] fetch_beat_bytes;
  logic [1:0] data_slot;
  logic       data_beat_end;
  logic       data_last_beat;
  logic [3:0] data_beat_bytes;
  logic       pop;
  logic       push;
  logic       held;

  assign pop = wd_valid & wd_ready;
  assign push = data_valid & data_beat_end & (~wd_valid | pop) & ~abort;
  assign held = data_valid & data_beat_end & wd_valid & ~pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_enable <= issue;
      fetch_valid <= read_enable & ~abort;
      data_valid <= (fetch_valid | held) & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= {(LANES > 1) ? 1'(lane) : 1'b0, read_pointer[lane][7:0]};
      read_lane <= lane;
      read_slot <= word_index[1:0];
      read_beat_end <= beat_end;
      read_last_beat <= last_beat;
      read_beat_bytes <= last_beat ? tail_bytes : 4'd0;
    end
    if (read_enable) begin
      fetch_slot <= read_slot;
      fetch_beat_end <= read_beat_end;
      fetch_last_beat <= read_last_beat;
      fetch_beat_bytes <= read_beat_bytes;
    end
    if (fetch_valid) begin
      data_slot <= fetch_slot;
      data_beat_end <= fetch_beat_end;
      data_last_beat <= fetch_last_beat;
      data_beat_bytes <= fetch_beat_bytes;
    end
  end

  // No read may land behind a held word
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held |-> !fetch_valid && !read_enable)
    else $error("read issued behind a held beat");

  // Beat assembly; words past a line's end are zero
  logic [2:0][31:0] assembly;
  logic [127:0]     beat_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k < 3 && 2'(k) < data_slot) begin
        beat_data[32 * k +: 32] = assembly[k];
      end else if (2'(k) == data_slot) begin
        beat_data[32 * k +: 32] = read_data;
      end else begin
        beat_data[32 * k +: 32] = 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && !data_beat_end) begin
      assembly[data_slot] <= read_data;
    end
  end

  // Output beat; a beat slot is taken by the first read of a beat
  logic [3:0] head_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wd_valid <= 1'b0;
      credit <= 2'd2;
    end else if (abort) begin
      wd_valid <= 1'b0;
      credit <= 2'd2;
    end else begin
      if (!wd_valid || pop) begin
        wd_valid <= push;
      end
      credit <= credit + 2'(pop) - 2'(issue & beat_start);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      wd_data <= beat_data;
      head_bytes <= data_beat_bytes;
      wd_last <= data_last_beat;
    end
  end

  always_comb begin
    wd_strobe = 16'hffff;
    if (head_bytes != 4'd0) begin
      wd_strobe = (16'd1 << head_bytes) - 16'd1;
    end
  end

  // Bursts issued less bursts completed; a clk_mem reset restarts both counts
  logic       count_rst_n;
  logic [7:0] issued;

  assign count_rst_n = rst_n & ~mem_in_reset;

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      issued <= 8'd0;
      outstanding <= 8'd0;
    end else begin
      if (command_taken) begin
        issued <= issued + 8'd1;
      end
      outstanding <= issued - completed_count;
    end
  end

  assign busy = (state != IDLE) | read_enable | fetch_valid | data_valid | wd_valid | (outstanding != 8'd0);

endmodule
