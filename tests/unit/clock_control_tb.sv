// Unit testbench of clock_control: gated edges against their enables, and WAKE.
// With +late the decoder wakes five edges after a write, and the wake-up
// assertion must stop the run.
`timescale 1ns/1ps
module clock_control_tb;

  localparam int DECODER_COUNT = 2;

  int seed = 1;
  int largest_delay = 3;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #6.349 clk_core = ~clk_core;

  logic                          parser_busy;
  logic                          stream_not_empty;
  logic [DECODER_COUNT-1:0]      decoder_busy;
  logic [DECODER_COUNT-1:0]      desc_valid;
  logic                          scaler_busy;
  logic                          writer_busy;
  logic [DECODER_COUNT-1:0]      rb_write_enable;
  logic                          clk_parser;
  logic [DECODER_COUNT-1:0]      clk_decoder;
  logic                          clk_output;
  logic                          parser_clock_on;
  logic [DECODER_COUNT-1:0]      decoder_clock_on;
  logic                          output_clock_on;
  logic [DECODER_COUNT-1:0][7:0] wake_delay;

  clock_control #(.DECODER_COUNT(DECODER_COUNT)) u_dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .parser_busy      (parser_busy),
    .stream_not_empty (stream_not_empty),
    .decoder_busy     (decoder_busy),
    .desc_valid       (desc_valid),
    .scaler_busy      (scaler_busy),
    .writer_busy      (writer_busy),
    .rb_write_enable  (rb_write_enable),
    .clk_parser       (clk_parser),
    .clk_decoder      (clk_decoder),
    .clk_output       (clk_output),
    .parser_clock_on  (parser_clock_on),
    .decoder_clock_on (decoder_clock_on),
    .output_clock_on  (output_clock_on),
    .wake_delay       (wake_delay)
  );

  int errors = 0;
  int edges = 0;

  // Count gated edges between core edges, and check each against the
  // enables of the cycle that ended at that core edge
  int parser_edges = 0;
  int output_edges = 0;
  int decoder_edges [DECODER_COUNT];

  always @(posedge clk_parser) parser_edges++;
  always @(posedge clk_output) output_edges++;
  always @(posedge clk_decoder[0]) decoder_edges[0]++;
  always @(posedge clk_decoder[1]) decoder_edges[1]++;

  logic                     expect_parser;
  logic                     expect_output;
  logic [DECODER_COUNT-1:0] expect_decoder;

  always @(negedge clk_core) begin
    if (edges > 4) begin
      if (parser_edges != int'(expect_parser) || output_edges != int'(expect_output)
          || decoder_edges[0] != int'(expect_decoder[0]) || decoder_edges[1] != int'(expect_decoder[1])) begin
        $display("ERROR gated edges %0d %0d %0d %0d, expected %b %b %b at %0t", parser_edges, output_edges,
                 decoder_edges[0], decoder_edges[1], expect_parser, expect_output, expect_decoder, $time);
        errors++;
      end
      if (!scan_at_edge && (parser_clock_on != expect_parser || output_clock_on != expect_output || decoder_clock_on != expect_decoder)) begin
        $display("ERROR clock-on status %b %b %b at %0t", parser_clock_on, output_clock_on, decoder_clock_on, $time);
        errors++;
      end
    end
    parser_edges = 0;
    output_edges = 0;
    decoder_edges[0] = 0;
    decoder_edges[1] = 0;
    edges++;
  end

  // Enables seen by this edge
  bit scan_at_edge;

  always @(posedge clk_core) begin
    scan_at_edge = scan_en;
    expect_parser = parser_busy | stream_not_empty | scan_en;
    expect_decoder = decoder_busy | desc_valid | {DECODER_COUNT{scan_en}};
    expect_output = (|(decoder_busy | desc_valid)) | scaler_busy | writer_busy | scan_en;
  end

  // Random region activity
  bit random_activity = 1'b1;

  always @(negedge clk_core) begin
    #1;
    if (random_activity) begin
      parser_busy = ($urandom % 3) == 0;
      stream_not_empty = ($urandom % 3) == 0;
      decoder_busy = $urandom;
      desc_valid = $urandom;
      scaler_busy = ($urandom % 4) == 0;
      writer_busy = ($urandom % 4) == 0;
      rb_write_enable = '0;
    end
  end

  // One write to a stopped decoder, its clock enabled a given number of
  // edges later
  task automatic wake_after(input int decoder, input int delay);
    random_activity = 1'b0;
    @(negedge clk_core);
    #2;
    parser_busy = 1'b1;
    stream_not_empty = 1'b0;
    decoder_busy = '0;
    desc_valid = '0;
    scaler_busy = 1'b0;
    writer_busy = 1'b0;
    rb_write_enable = '0;
    repeat (3) @(negedge clk_core);
    #2;
    rb_write_enable[decoder] = 1'b1;
    if (delay == 0) begin
      desc_valid[decoder] = 1'b1;
    end
    for (int edge_index = 1; edge_index <= delay; edge_index++) begin
      @(negedge clk_core);
      #2;
      rb_write_enable[decoder] = 1'b0;
      if (edge_index == delay) begin
        desc_valid[decoder] = 1'b1;
      end
    end
    @(negedge clk_core);
    #2;
    rb_write_enable = '0;
    repeat (3) @(negedge clk_core);
    #2;
    random_activity = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($test$plusargs("late")) begin
      largest_delay = 5;
    end
    parser_busy = 1'b0;
    stream_not_empty = 1'b0;
    decoder_busy = '0;
    desc_valid = '0;
    scaler_busy = 1'b0;
    writer_busy = 1'b0;
    rb_write_enable = '0;
    #1;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;

    repeat (2000) @(posedge clk_core);

    // Writes to stopped decoders, woken 0 to largest_delay edges later
    for (int delay = 0; delay <= largest_delay; delay++) begin
      wake_after(delay % 2, delay);
      wake_after(1 - delay % 2, delay > 0 ? delay - 1 : 0);
    end
    if (wake_delay[largest_delay % 2] != 8'(largest_delay) || wake_delay[1 - largest_delay % 2] != 8'(largest_delay - 1)) begin
      $display("ERROR WAKE reads %0d and %0d, expected %0d and %0d", wake_delay[0], wake_delay[1],
               largest_delay % 2 == 0 ? largest_delay : largest_delay - 1,
               largest_delay % 2 == 1 ? largest_delay : largest_delay - 1);
      errors++;
    end

    // Scan shift runs every clock
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (200) @(negedge clk_core);
    scan_en = 1'b0;
    repeat (10) @(negedge clk_core);

    $display("clock_control: %0d core edges, WAKE %0d and %0d, %0d errors", edges, wake_delay[0], wake_delay[1], errors);
    if (errors != 0) begin
      $fatal(1, "clock_control FAIL");
    end
    $display("clock_control PASS");
    $finish;
  end

endmodule
