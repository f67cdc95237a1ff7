// Unit testbench of stream_fifo: a gated reader, random resets of either side
`timescale 1ns/1ps
module stream_fifo_tb;

  real rx_half_period = 10.0;
  real core_half_period = 6.349;
  int  seed = 1;
  int  reset_count = 150;

  logic clk_rx = 1'b0;
  logic clk_core = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_core_n = 1'b0;

  always #(rx_half_period) clk_rx = ~clk_rx;
  always #(core_half_period) clk_core = ~clk_core;

  // Resets and flags as at the top level
  logic rst_rx_int_n;
  logic rst_core_int_n;
  logic core_seen_rx_n;
  logic rx_seen_core_n;
  logic rx_rst_n;
  logic core_rst_n;

  reset_sync #(.DELAY(4)) u_rx_reset (.clk(clk_rx), .rst_pin_n(rst_rx_n), .scan_mode(1'b0), .rst_n(rst_rx_int_n));
  reset_sync #(.DELAY(12)) u_core_reset (.clk(clk_core), .rst_pin_n(rst_core_n), .scan_mode(1'b0), .rst_n(rst_core_int_n));
  reset_sync #(.DELAY(1)) u_core_flag (.clk(clk_rx), .rst_pin_n(rst_core_n), .scan_mode(1'b0), .rst_n(core_seen_rx_n));
  reset_sync #(.DELAY(1)) u_rx_flag (.clk(clk_core), .rst_pin_n(rst_rx_n), .scan_mode(1'b0), .rst_n(rx_seen_core_n));

  assign rx_rst_n = rst_rx_int_n & core_seen_rx_n;
  assign core_rst_n = rst_core_int_n & rx_seen_core_n;

  // Parser clock, gated as by clock_control
  logic clk_parser;
  logic not_empty;
  logic hold_clock;

  clock_gate u_parser_gate (
    .clk         (clk_core),
    .enable      (not_empty | hold_clock),
    .test_enable (1'b0),
    .gated_clk   (clk_parser)
  );

  always @(posedge clk_core) begin
    hold_clock <= ($urandom % 8) == 0;
  end

  // Device under test
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [3:0]   s_axis_tid;
  logic [0:0]   s_axis_tuser;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic [3:0]   out_id;
  logic         out_first;

  stream_fifo u_dut (
    .scan_en       (1'b0),
    .clk_rx        (clk_rx),
    .rx_rst_n      (rx_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .clk_core      (clk_core),
    .clk_parser    (clk_parser),
    .core_rst_n    (core_rst_n),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_last      (out_last),
    .out_id        (out_id),
    .out_first     (out_first),
    .not_empty     (not_empty)
  );

  // Every field of a beat follows from its count, so a torn beat shows
  function automatic logic [22:0] side_fields(input logic [31:0] count);
    logic [31:0] mixed;
    mixed = count * 32'h9E3779B1;
    return mixed[31:9];
  endfunction

  // Source: holds each beat until it is taken, a new generation after each
  // reset of the write half
  logic [7:0]  generation;
  logic [31:0] count;
  logic [31:0] first_count [256];
  logic        first_seen [256];
  bit          sending = 1'b1;
  int          errors = 0;
  int          received = 0;
  realtime     last_rx_edge;

  initial begin
    generation = 8'd0;
    count = 32'd0;
  end

  always @(negedge rx_rst_n) begin
    generation <= generation + 8'd1;
  end

  always_comb begin
    s_axis_tdata = {{3{count}}, 8'd0, generation, 16'd0};
    {s_axis_tkeep, s_axis_tlast, s_axis_tid, s_axis_tuser} = side_fields(count)[21:0];
  end

  always @(posedge clk_rx) begin
    last_rx_edge = $realtime;
    if (s_axis_tvalid && s_axis_tready) begin
      if (!first_seen[generation]) begin
        first_seen[generation] <= 1'b1;
        first_count[generation] <= count;
      end
      count <= count + 32'd1;
      s_axis_tvalid <= sending && (($urandom % 4) != 0);
    end else if (!s_axis_tvalid) begin
      s_axis_tvalid <= sending && (($urandom % 4) != 0);
    end
  end

  // tready is low while the rx half is in reset and moves only with clk_rx
  always @(s_axis_tready) begin
    if ($realtime != last_rx_edge && $realtime > 0) begin
      $display("ERROR tready changed between clk_rx edges at %0t", $time);
      errors++;
    end
  end

  always @(posedge clk_rx or negedge clk_rx) begin
    if (s_axis_tready && (!rst_rx_int_n || !core_seen_rx_n)) begin
      $display("ERROR tready high in reset at %0t", $time);
      errors++;
    end
  end

  // Reader on the parser clock
  logic [7:0]  oldest_generation = 8'd0;
  logic [7:0]  last_generation = 8'd0;
  logic [31:0] last_count = 32'd0;
  bit          have_last = 1'b0;
  logic [7:0]  beat_generation;
  logic [31:0] beat_count;

  assign beat_generation = out_data[23:16];
  assign beat_count = out_data[63:32];

  always @(posedge core_rst_n) begin
    oldest_generation <= generation;
  end

  always @(posedge clk_parser) begin
    if (out_valid && out_ready && rst_core_n && rst_core_int_n) begin
      received++;
      if (out_data[127:32] != {3{beat_count}}
          || {out_keep, out_last, out_id, out_first} != side_fields(beat_count)[21:0]) begin
        $display("ERROR torn beat %h at %0t", out_data, $time);
        errors++;
      end else if (beat_generation < oldest_generation) begin
        $display("ERROR stale beat %0d:%0d at %0t", beat_generation, beat_count, $time);
        errors++;
      end else if (have_last && beat_generation == last_generation) begin
        if (beat_count != last_count + 32'd1) begin
          $display("ERROR beat %0d after %0d at %0t", beat_count, last_count, $time);
          errors++;
        end
      end else if (beat_count != first_count[beat_generation]) begin
        $display("ERROR first beat of generation %0d is %0d, expected %0d at %0t",
                 beat_generation, beat_count, first_count[beat_generation], $time);
        errors++;
      end
      last_generation <= beat_generation;
      last_count <= beat_count;
      have_last <= 1'b1;
    end
    out_ready <= ($urandom % 3) != 0;
  end

  // Random resets of clk_rx, clk_core or both, at the minimum length or longer
  task automatic pulse_reset(input int which);
    int offset;
    offset = $urandom % 60;
    fork
      if (which != 1) begin
        rst_rx_n = 1'b0;
        #(160 + ($urandom % 150));
        rst_rx_n = 1'b1;
      end
      if (which != 0) begin
        #(offset);
        rst_core_n = 1'b0;
        #(204 + ($urandom % 150));
        rst_core_n = 1'b1;
      end
    join
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", reset_count));
    void'($urandom(seed));
    for (int index = 0; index < 256; index++) begin
      first_seen[index] = 1'b0;
    end
    s_axis_tvalid = 1'b0;
    out_ready = 1'b0;
    #400;
    rst_rx_n = 1'b1;
    rst_core_n = 1'b1;

    for (int index = 0; index < reset_count; index++) begin
      #(300 + ($urandom % 900));
      pulse_reset($urandom % 3);
    end

    #2000;
    sending = 1'b0;
    #2000;
    if (!have_last || last_generation != generation || last_count != count - 32'd1) begin
      $display("ERROR drain ended at %0d:%0d, source at %0d:%0d",
               last_generation, last_count, generation, count);
      errors++;
    end
    $display("stream_fifo: %0d beats received, %0d resets, %0d errors", received, reset_count, errors);
    if (errors != 0) begin
      $fatal(1, "stream_fifo FAIL");
    end
    $display("stream_fifo PASS");
    $finish;
  end

endmodule
