// The regional gates sit together near the clock port. Each enable is the
// OR of a busy flag from its region and a wake-up request: a waiting beat
// for the parser, a pending descriptor for a decoder, and any running
// decoder for the output region. The logic also measures how many edges a
// stopped decoder waits for its clock after a rate-buffer write (WAKE).
module clock_control #(
  parameter int DECODER_COUNT = 2
) (
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          parser_busy,
  input  logic                          stream_not_empty,
  input  logic [DECODER_COUNT-1:0]      decoder_busy,
  input  logic [DECODER_COUNT-1:0]      desc_valid,
  input  logic                          scaler_busy,
  input  logic                          writer_busy,
  input  logic [DECODER_COUNT-1:0]      rb_write_enable,

  output logic                          clk_parser,
  output logic [DECODER_COUNT-1:0]      clk_decoder,
  output logic                          clk_output,

  output logic                          parser_clock_on,
  output logic [DECODER_COUNT-1:0]      decoder_clock_on,
  output logic                          output_clock_on,
  output logic [DECODER_COUNT-1:0][7:0] wake_delay
);

  logic                     parser_enable;
  logic [DECODER_COUNT-1:0] decoder_enable;
  logic                     output_enable;

  // Every region is clocked while the core is in reset, so that its
  // synchronous logic and its memories' ports start from a known state
  logic in_reset;

  assign in_reset = ~rst_n;
  assign parser_enable = parser_busy | stream_not_empty | in_reset;
  assign decoder_enable = decoder_busy | desc_valid | {DECODER_COUNT{in_reset}};
  assign output_enable = (|decoder_enable) | scaler_busy | writer_busy;

  // Regional gates
  clock_gate u_gate_parser (
    .clk         (clk_core),
    .enable      (parser_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_parser)
  );

  for (genvar decoder = 0; decoder < DECODER_COUNT; decoder++) begin : g_decoder_gate
    clock_gate u_gate_decoder (
      .clk         (clk_core),
      .enable      (decoder_enable[decoder]),
      .test_enable (scan_en),
      .gated_clk   (clk_decoder[decoder])
    );
  end

  clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  // Status: the clock ran at the last edge
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      parser_clock_on <= 1'b0;
      decoder_clock_on <= '0;
      output_clock_on <= 1'b0;
    end else begin
      parser_clock_on <= parser_enable;
      decoder_clock_on <= decoder_enable;
      output_clock_on <= output_enable;
    end
  end

  // Wake-up delay. A write whose cycle has the decoder's enable low starts
  // the count, and the first edge on which the decoder clock runs ends it.
  for (genvar decoder = 0; decoder < DECODER_COUNT; decoder++) begin : g_wake
    logic       waiting;
    logic [7:0] edges;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        waiting <= 1'b0;
        edges <= '0;
        wake_delay[decoder] <= '0;
      end else if (waiting) begin
        if (decoder_enable[decoder]) begin
          waiting <= 1'b0;
          if (edges > wake_delay[decoder]) begin
            wake_delay[decoder] <= edges;
          end
        end else if (edges != 8'hFF) begin
          edges <= edges + 8'd1;
        end
      end else if (rb_write_enable[decoder] && !decoder_enable[decoder]) begin
        waiting <= 1'b1;
        edges <= 8'd1;
      end
    end

    // A decoder's clock runs by the fourth core edge after the first write
    // into its rate buffer, so the buffer cannot overflow while it wakes
    wake_rule : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
                                 !(waiting && !decoder_enable[decoder] && edges >= 8'd4));
  end

endmodule
