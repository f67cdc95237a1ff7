// Rate of the scaler and mosaic writer together: two 1,280-pixel slice
// columns at 2 x 2 with decoders that never wait and an AXI side that never
// stalls, against the 241.5 Mpixel/s that a 2560x1440 60 Hz source needs
`timescale 1ns/1ps
module output_rate_tb;

  localparam int LANES = 2;
  localparam int GROUPS = 427;
  localparam int LINES = 16;
  localparam real CLOCK_MHZ = 78.75;
  localparam real GOAL_MPIXEL_S = 241.5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.349 clk = ~clk;

  logic [LANES-1:0]       pix_valid;
  logic [LANES-1:0]       pix_ready;
  logic [LANES-1:0][71:0] pix_data;
  logic [LANES-1:0][2:0]  pix_mask;
  logic [LANES-1:0]       pix_line_end;
  logic [LANES-1:0][10:0] pix_line;
  logic [LANES-1:0][1:0]  pic_scale;
  logic [LANES-1:0][27:0] pic_wbase;
  logic [LANES-1:0][19:0] pic_wstride;
  logic [LANES-1:0]       sp_valid;
  logic [LANES-1:0]       sp_ready;
  logic [LANES-1:0][23:0] sp_pixel;
  logic [LANES-1:0]       sp_line_end;
  logic [LANES-1:0][10:0] sp_line;
  logic [LANES-1:0][27:0] sp_wbase;
  logic [LANES-1:0][19:0] sp_wstride;
  logic                   scaler_busy;
  logic                   cmd_valid;
  logic [31:0]            cmd_address;
  logic [4:0]             cmd_beats;
  logic                   wd_valid;
  logic [127:0]           wd_data;
  logic [15:0]            wd_strobe;
  logic                   wd_last;
  logic [7:0]             completed_count;
  logic [7:0]             outstanding;
  logic                   writer_busy;

  scaler #(.DECODER_COUNT(LANES)) u_scaler (
    .clk_output   (clk),
    .rst_n        (rst_n),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_mask     (pix_mask),
    .pix_line_end (pix_line_end),
    .pix_line     (pix_line),
    .pic_scale    (pic_scale),
    .pic_wbase    (pic_wbase),
    .pic_wstride  (pic_wstride),
    .sp_valid     (sp_valid),
    .sp_ready     (sp_ready),
    .sp_pixel     (sp_pixel),
    .sp_line_end  (sp_line_end),
    .sp_line      (sp_line),
    .sp_wbase     (sp_wbase),
    .sp_wstride   (sp_wstride),
    .busy         (scaler_busy)
  );

  mosaic_writer #(.DECODER_COUNT(LANES)) u_writer (
    .clk_output      (clk),
    .rst_n           (rst_n),
    .mem_in_reset    (1'b0),
    .sp_valid        (sp_valid),
    .sp_ready        (sp_ready),
    .sp_pixel        (sp_pixel),
    .sp_line_end     (sp_line_end),
    .sp_line         (sp_line),
    .sp_wbase        (sp_wbase),
    .sp_wstride      (sp_wstride),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (1'b1),
    .cmd_address     (cmd_address),
    .cmd_beats       (cmd_beats),
    .wd_valid        (wd_valid),
    .wd_ready        (1'b1),
    .wd_data         (wd_data),
    .wd_strobe       (wd_strobe),
    .wd_last         (wd_last),
    .completed_count (completed_count),
    .outstanding     (outstanding),
    .busy            (writer_busy)
  );

  // Decoders: one group per cycle, the last group of a line holds two pixels.
  // Column 1 abuts column 0 in the frame buffer, 1,920 bytes on.
  int     group [LANES];
  int     line [LANES];
  int     beats = 0;
  longint cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      if (wd_valid) begin
        beats++;
      end
      if (cmd_valid) begin
        completed_count <= completed_count + 8'd1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (pix_valid[l] && pix_ready[l]) begin
          group[l]++;
          if (group[l] == GROUPS) begin
            group[l] = 0;
            line[l]++;
          end
        end
        pix_valid[l] <= (line[l] < LINES);
        pix_data[l] <= {3{24'(line[l] * 1000 + group[l])}};
        pix_mask[l] <= (group[l] == GROUPS - 1) ? 3'b011 : 3'b111;
        pix_line_end[l] <= (group[l] == GROUPS - 1);
        pix_line[l] <= 11'(line[l]);
      end
    end
  end

  initial begin
    real rate;

    completed_count = 8'd0;
    pix_valid = '0;
    for (int l = 0; l < LANES; l++) begin
      group[l] = 0;
      line[l] = 0;
      pic_scale[l] = 2'b00;
      pic_wbase[l] = 28'h0100000 + 28'(120 * l);
      pic_wstride[l] = 20'd400;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    fork
      begin
        wait (line[0] == LINES && line[1] == LINES);
        repeat (2) @(posedge clk);
        wait (!scaler_busy && !writer_busy);
      end
      begin
        repeat (100000) @(posedge clk);
      end
    join_any

    rate = real'(LINES * 1280 * LANES) * CLOCK_MHZ / real'(cycles);
    $display("output_rate_tb: %0d lines of two columns in %0d cycles, %0d beats, %.1f Mpixel/s", LINES, cycles,
             beats, rate);
    if (beats != LINES / 2 * LANES * 1920 / 16 || rate < GOAL_MPIXEL_S) begin
      $fatal(1, "FAIL output_rate_tb: %.1f Mpixel/s and %0d beats", rate, beats);
    end
    $display("PASS output_rate_tb: %.1f Mpixel/s against %.1f", rate, GOAL_MPIXEL_S);
    $finish;
  end

endmodule
