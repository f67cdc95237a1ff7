// Invariants of the parser, one decoder and its wake-up, bound into dscd
module wake_write_check #(
  parameter int DECODER = 0
) (
  input logic        clk_core,
  input logic        rst_n,
  input logic        rb_write_enable,
  input logic        decoder_enable,

  input logic [2:0]  parser_state,
  input logic        target,
  input logic [9:0]  remaining,
  input logic [9:0]  issue_pointer,
  input logic [9:0]  rb_write_pointer,
  input logic [2:0]  desc_write_pointer,
  input logic [2:0]  desc_read_pointer,
  input logic [41:0] entry [4],
  input logic        held_valid,
  input logic [3:0]  held_present,
  input logic [31:0] word,
  input logic [9:0]  check_total,
  input logic        check_oversize,

  input logic        line_active,
  input logic        busy,
  input logic        demux_active,
  input logic        draining,
  input logic [9:0]  chunk_start,
  input logic [9:0]  chunk_words
);

  localparam logic [2:0] HEADER = 3'd0;
  localparam logic [2:0] CHECK = 3'd1;
  localparam logic [2:0] PAYLOAD = 3'd2;
  localparam logic [2:0] FILL = 3'd3;
  localparam logic [2:0] DISCARD = 3'd4;

  // Start from reset
  logic out_of_reset = 1'b0;

  always_ff @(posedge clk_core) begin
    out_of_reset <= 1'b1;
  end

  always_comb begin
    if (!out_of_reset) begin
      assume (!rst_n);
    end
  end

  // The chunk being written and the last descriptor pushed
  logic        writing;
  logic [2:0]  desc_count;
  logic [41:0] last_entry;
  logic [9:0]  last_start;
  logic [9:0]  last_words;
  logic [10:0] header_total;

  assign writing = (parser_state == PAYLOAD || parser_state == FILL) && target == 1'(DECODER);
  assign desc_count = desc_write_pointer - desc_read_pointer;
  assign last_entry = entry[2'(desc_write_pointer - 3'd1)];
  assign last_start = last_entry[36:27];
  assign last_words = 10'(last_entry[26:18]) + 10'(last_entry[17:9]) + 10'(last_entry[8:0]);
  assign header_total = 11'(word[8:0]) + 11'(word[17:9]) + 11'(word[26:18]);

  // Words of the chunk not yet issued
  logic [9:0] left;

  assign left = (writing ? remaining : 10'd0);

  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      no_write_while_stopped : assert (!(rb_write_enable && !decoder_enable));
    end
  end

  always_comb begin
    if (rst_n) begin
      write_pointer_lag : assert (rb_write_pointer == issue_pointer - 10'(rb_write_enable));
      descriptor_count : assert (desc_count <= 3'd4);
      header_checked : assert (parser_state != CHECK
                               || (held_valid && held_present != 4'd0 && check_total == header_total[9:0]
                                   && check_oversize == (header_total > 11'd480)));
      write_states : assert (!rb_write_enable || writing || parser_state == HEADER || parser_state == DISCARD);
      busy_in_line : assert (!line_active || busy);
      demux_in_line : assert (demux_active == line_active && (!draining || demux_active));

      // While a chunk is written, or its last write is in flight, it is the last
      // descriptor pushed, and the decoder has not retired it
      if (writing) begin
        chunk_unfinished : assert (remaining != 10'd0);
      end
      if (writing || rb_write_enable) begin
        if (desc_count != 3'd0) begin
          chunk_pushed : assert (last_start + last_words == issue_pointer + left
                                 && last_words <= 10'd480
                                 && 11'(left) + 11'(rb_write_enable) <= 11'(last_words));
        end else begin
          chunk_in_decoder : assert (line_active && chunk_start + chunk_words == issue_pointer + left
                                     && chunk_words <= 10'd480
                                     && 11'(left) + 11'(rb_write_enable) <= 11'(chunk_words));
        end
      end
    end
  end

endmodule

// WAKE_DECODER picks the decoder, 0 unless the proof script defines it
`ifndef WAKE_DECODER
`define WAKE_DECODER 0
`endif

bind dscd wake_write_check #(.DECODER(`WAKE_DECODER)) u_wake_write_check (
  .clk_core           (clk_core),
  .rst_n              (rst_core_int_n),
  .rb_write_enable    (rb_write_enable[`WAKE_DECODER]),
  .decoder_enable     (u_clock_control.decoder_enable[`WAKE_DECODER]),
  .parser_state       (u_chunk_parser.state),
  .target             (u_chunk_parser.target),
  .remaining          (u_chunk_parser.remaining),
  .issue_pointer      (u_chunk_parser.issue_pointer[`WAKE_DECODER]),
  .rb_write_pointer   (rb_write_pointer[`WAKE_DECODER]),
  .desc_write_pointer (u_chunk_parser.desc_write_pointer[`WAKE_DECODER]),
  .desc_read_pointer  (desc_read_pointer[`WAKE_DECODER]),
  .entry              (u_chunk_parser.g_decoder[`WAKE_DECODER].desc_entry),
  .held_valid         (u_chunk_parser.held_valid),
  .held_present       (u_chunk_parser.held_present),
  .word               (u_chunk_parser.word),
  .check_total        (u_chunk_parser.check_total),
  .check_oversize     (u_chunk_parser.check_oversize),
  .line_active        (g_decoder[`WAKE_DECODER].u_slice_decoder.line_active),
  .busy               (g_decoder[`WAKE_DECODER].u_slice_decoder.busy),
  .demux_active       (g_decoder[`WAKE_DECODER].u_slice_decoder.u_substream_demux.active),
  .draining           (g_decoder[`WAKE_DECODER].u_slice_decoder.u_substream_demux.draining),
  .chunk_start        (g_decoder[`WAKE_DECODER].u_slice_decoder.u_substream_demux.chunk_start),
  .chunk_words        (g_decoder[`WAKE_DECODER].u_slice_decoder.u_substream_demux.chunk_words)
);
