// Inverse YCoCg-R of one group and the pixel output register. A second
// register takes the group that arrives while the output is refused, and
// its valid bit stalls the decoder from the next cycle, so pix_ready never
// reaches the pipeline enables directly.
module inverse_transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        picture_start,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [2:0]  tail_mask,
  input  logic [7:0]  luma [3],
  input  logic [8:0]  chroma_co [3],
  input  logic [8:0]  chroma_cg [3],
  output logic        hold,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [71:0] pix_data,
  output logic [2:0]  pix_mask,
  output logic        pix_line_end,
  output logic        pix_picture_start,
  output logic [10:0] pix_line
);

  function automatic logic [7:0] clamp_byte(input logic signed [10:0] value);
    if (value < 0) begin
      return 8'd0;
    end else if (value > 255) begin
      return 8'd255;
    end else begin
      return value[7:0];
    end
  endfunction

  // Colour transform
  logic [71:0] rgb;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic signed [10:0] co;
      logic signed [10:0] cg;
      logic signed [10:0] base;
      logic signed [10:0] green;
      logic signed [10:0] blue;
      logic signed [10:0] red;
      co = $signed({2'b00, chroma_co[i]}) - 11'sd256;
      cg = $signed({2'b00, chroma_cg[i]}) - 11'sd256;
      base = $signed({3'b000, luma[i]}) - (cg >>> 1);
      green = cg + base;
      blue = base - (co >>> 1);
      red = base + (co - (co >>> 1));
      rgb[24 * i +: 8] = clamp_byte(red);
      rgb[24 * i + 8 +: 8] = clamp_byte(green);
      rgb[24 * i + 16 +: 8] = clamp_byte(blue);
    end
  end

  // Line count and picture flag of the arriving group
  logic [10:0] line_count;
  logic        picture_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      picture_pending <= 1'b1;
    end else if (picture_start) begin
      line_count <= '0;
      picture_pending <= 1'b1;
    end else if (in_valid) begin
      picture_pending <= 1'b0;
      if (in_last) begin
        line_count <= line_count + 11'd1;
      end
    end
  end

  // Output and spare registers. The framing fields have a reset, so that no
  // control output is unknown before the first group.
  localparam int FRAMING = 3 + 1 + 1 + 11;

  logic [FRAMING-1:0] arriving_framing;
  logic [71:0]        spare_data;
  logic [FRAMING-1:0] spare_framing;
  logic               spare_valid;
  logic               open;

  assign arriving_framing = {(in_last ? tail_mask : 3'b111), in_last, picture_pending, line_count};
  assign hold = spare_valid;
  assign open = !pix_valid || pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      spare_valid <= 1'b0;
      {pix_mask, pix_line_end, pix_picture_start, pix_line} <= '0;
    end else if (open) begin
      pix_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
      {pix_mask, pix_line_end, pix_picture_start, pix_line} <= spare_valid ? spare_framing : arriving_framing;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      pix_data <= spare_valid ? spare_data : rgb;
    end else if (in_valid) begin
      spare_data <= rgb;
      spare_framing <= arriving_framing;
    end
  end

endmodule
