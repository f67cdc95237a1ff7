// Scaler, one lane per slice decoder
module scaler #(
  parameter int DECODER_COUNT = 2
) (
  input  logic                          clk_output,
  input  logic                          rst_n,

  input  logic [DECODER_COUNT-1:0]       pix_valid,
  output logic [DECODER_COUNT-1:0]       pix_ready,
  input  logic [DECODER_COUNT-1:0][71:0] pix_data,
  input  logic [DECODER_COUNT-1:0][2:0]  pix_mask,
  input  logic [DECODER_COUNT-1:0]       pix_line_end,
  input  logic [DECODER_COUNT-1:0][10:0] pix_line,
  input  logic [DECODER_COUNT-1:0][1:0]  pic_scale,
  input  logic [DECODER_COUNT-1:0][27:0] pic_wbase,
  input  logic [DECODER_COUNT-1:0][19:0] pic_wstride,

  output logic [DECODER_COUNT-1:0]       sp_valid,
  input  logic [DECODER_COUNT-1:0]       sp_ready,
  output logic [DECODER_COUNT-1:0][23:0] sp_pixel,
  output logic [DECODER_COUNT-1:0]       sp_line_end,
  output logic [DECODER_COUNT-1:0][10:0] sp_line,
  output logic [DECODER_COUNT-1:0][27:0] sp_wbase,
  output logic [DECODER_COUNT-1:0][19:0] sp_wstride,

  output logic                          busy
);

  logic [DECODER_COUNT-1:0] lane_busy;

  for (genvar lane = 0; lane < DECODER_COUNT; lane++) begin : g_lane
    scaler_lane u_lane (
      .clk          (clk_output),
      .rst_n        (rst_n),
      .pix_valid    (pix_valid[lane]),
      .pix_ready    (pix_ready[lane]),
      .pix_data     (pix_data[lane]),
      .pix_mask     (pix_mask[lane]),
      .pix_line_end (pix_line_end[lane]),
      .pix_line     (pix_line[lane]),
      .pic_scale    (pic_scale[lane]),
      .pic_wbase    (pic_wbase[lane]),
      .pic_wstride  (pic_wstride[lane]),
      .sp_valid     (sp_valid[lane]),
      .sp_ready     (sp_ready[lane]),
      .sp_pixel     (sp_pixel[lane]),
      .sp_line_end  (sp_line_end[lane]),
      .sp_line      (sp_line[lane]),
      .sp_wbase     (sp_wbase[lane]),
      .sp_wstride   (sp_wstride[lane]),
      .busy         (lane_busy[lane])
    );
  end

  assign busy = |lane_busy;

endmodule
