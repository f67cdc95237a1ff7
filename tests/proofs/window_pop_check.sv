// Invariants of the line window's read pipeline, bound into slice_decoder
module window_pop_check (
  input logic        clk,
  input logic        rst_n,
  input logic        line_active,
  input logic        parsing,
  input logic        line_zero,
  input logic        draining,
  input logic        pq_valid,
  input logic        xq_valid,
  input logic        pq_line_zero,
  input logic        xq_line_zero,
  input logic [10:0] position,
  input logic [10:0] width,
  input logic        pop,
  input logic        to_head,
  input logic        needs_reads,
  input logic        started,
  input logic [10:0] read_position,
  input logic        read_enable,
  input logic        macro_valid,
  input logic        data_valid,
  input logic [2:0]  count,
  input logic [2:0]  credit
);

  logic [3:0]  in_flight;
  logic [3:0]  pending;
  logic [12:0] read_span;

  assign in_flight = 4'(read_enable) + 4'(macro_valid) + 4'(data_valid);
  assign pending = 4'(pq_valid && !pq_line_zero) + 4'(xq_valid && !xq_line_zero);
  assign read_span = 13'(position) + 13'd3 * (13'(credit) + 13'(in_flight));

  // Start from reset
  logic out_of_reset = 1'b0;

  always_ff @(posedge clk) begin
    out_of_reset <= 1'b1;
  end

  always_comb begin
    if (!out_of_reset) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (rst_n) begin
      // A pop with one group held and one arriving is the only case in which
      // an arriving group goes to the head while another is held
      no_pop_onto_arrival : assert (!(pop && data_valid && count == 3'd1));
      head_only_when_empty : assert (to_head == (data_valid && count == 3'd0));

      // Groups held are those read and not yet parsed, plus those parsed and not yet popped
      held_groups : assert (4'(count) + in_flight <= 4'd7 && 4'(count) == 4'(credit) + pending);

      // Line sequencing
      width_cut : assert (width <= 11'd1280);
      parse_in_line : assert (!parsing || (line_active && position < width && line_zero != needs_reads));
      parse_done : assert (parsing || position >= width);
      retire_after_parse : assert (!draining || (line_active && !parsing));

      // Reads of a line that needs them run ahead of its steps by credit and in-flight reads
      if (needs_reads) begin
        read_ahead : assert (13'(read_position) == read_span && read_position < width + 11'd3);
        quiet_between_lines : assert (parsing || (credit == 0 && in_flight == 0));
      end else begin
        no_reads : assert (credit == 0 && in_flight == 0 && read_position == 0);
      end
      quiet_before_start : assert (started || (credit == 0 && in_flight == 0));
    end
  end

endmodule

bind slice_decoder window_pop_check u_window_pop_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .line_active   (line_active),
  .parsing       (parsing),
  .line_zero     (line_zero),
  .draining      (u_substream_demux.draining),
  .pq_valid      (pq_valid),
  .xq_valid      (xq_valid),
  .pq_line_zero  (pq_line_zero),
  .xq_line_zero  (xq_line_zero),
  .position      (position),
  .width         (width),
  .pop           (u_line_window.pop),
  .to_head       (u_line_window.to_head),
  .needs_reads   (u_line_window.needs_reads),
  .started       (u_line_window.started),
  .read_position (u_line_window.read_position),
  .read_enable   (u_line_window.read_enable),
  .macro_valid   (u_line_window.macro_valid),
  .data_valid    (u_line_window.data_valid),
  .count         (u_line_window.count),
  .credit        (u_line_window.credit)
);
