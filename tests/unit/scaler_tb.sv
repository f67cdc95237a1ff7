// Unit testbench of the scaler: random pictures on both lanes against averages computed here
`timescale 1ns/1ps
module scaler_tb;

  localparam int LANES = 2;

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
  logic                   busy;

  scaler #(.DECODER_COUNT(LANES)) u_dut (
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
    .busy         (busy)
  );

  typedef struct packed {
    logic [71:0] data;
    logic [2:0]  mask;
    logic        line_end;
    logic [10:0] line;
    logic [1:0]  scale;
    logic [27:0] wbase;
    logic [19:0] wstride;
  } group_t;

  typedef struct packed {
    logic [23:0] pixel;
    logic        line_end;
    logic [10:0] line;
    logic [27:0] wbase;
    logic [19:0] wstride;
  } scaled_t;

  group_t  stimulus [LANES][$];
  scaled_t expected [LANES][$];
  int      errors = 0;
  int      checked = 0;
  int      input_percent = 80;
  int      output_percent = 70;

  // Reference scaler
  task automatic add_picture(input int lane, input int width, input int height, input int h, input int v);
    logic [23:0] pixels [];
    logic [27:0] wbase;
    logic [19:0] wstride;
    logic [1:0]  scale;
    int          groups;
    int          scaled_width;

    wbase = 28'($urandom);
    wstride = 20'($urandom);
    scale = {v == 4, h == 4};
    groups = (width + 2) / 3;
    scaled_width = width / h;
    pixels = new[width];

    for (int line = 0; line < height; line++) begin
      for (int x = 0; x < width; x++) begin
        case ($urandom % 4)
          0: pixels[x] = 24'hffffff;
          1: pixels[x] = 24'h000000;
          default: pixels[x] = 24'($urandom);
        endcase
      end

      for (int g = 0; g < groups; g++) begin
        group_t item;
        for (int i = 0; i < 3; i++) begin
          int x;
          x = 3 * g + i;
          item.data[24 * i +: 24] = pixels[(x < width) ? x : width - 1];
          item.mask[i] = (x < width);
        end
        item.line_end = (g == groups - 1);
        item.line = 11'(line);
        item.scale = scale;
        item.wbase = wbase;
        item.wstride = wstride;
        stimulus[lane].push_back(item);
      end

      if (line % v == 0) begin
        for (int k = 0; k < scaled_width; k++) begin
          scaled_t item;
          for (int colour = 0; colour < 3; colour++) begin
            int sum;
            sum = h / 2;
            for (int j = 0; j < h; j++) begin
              sum += int'(pixels[k * h + j][8 * colour +: 8]);
            end
            item.pixel[8 * colour +: 8] = 8'(sum / h);
          end
          item.line_end = (k == scaled_width - 1);
          item.line = 11'(line / v);
          item.wbase = wbase;
          item.wstride = wstride;
          expected[lane].push_back(item);
        end
      end
    end
  endtask

  // Decoder side: holds each group until it is taken
  for (genvar lane = 0; lane < LANES; lane++) begin : g_drive
    always @(posedge clk) begin
      if (!rst_n) begin
        pix_valid[lane] <= 1'b0;
      end else begin
        if (pix_valid[lane] && pix_ready[lane]) begin
          void'(stimulus[lane].pop_front());
        end
        if (!pix_valid[lane] || pix_ready[lane]) begin
          if (stimulus[lane].size() > 0 && ($urandom % 100) < input_percent) begin
            group_t item;
            item = stimulus[lane][0];
            pix_valid[lane] <= 1'b1;
            pix_data[lane] <= item.data;
            pix_mask[lane] <= item.mask;
            pix_line_end[lane] <= item.line_end;
            pix_line[lane] <= item.line;
            pic_scale[lane] <= item.scale;
            pic_wbase[lane] <= item.wbase;
            pic_wstride[lane] <= item.wstride;
          end else begin
            pix_valid[lane] <= 1'b0;
          end
        end
      end
    end

    // Writer side: random back-pressure and the check
    always @(posedge clk) begin
      sp_ready[lane] <= ($urandom % 100) < output_percent;
      if (rst_n && sp_valid[lane] && sp_ready[lane]) begin
        scaled_t item;
        scaled_t seen;
        seen = {sp_pixel[lane], sp_line_end[lane], sp_line[lane], sp_wbase[lane], sp_wstride[lane]};
        if (expected[lane].size() == 0) begin
          $display("ERROR lane %0d: unexpected pixel %h at %0t", lane, seen, $time);
          errors++;
        end else begin
          item = expected[lane].pop_front();
          checked++;
          if (seen !== item) begin
            $display("ERROR lane %0d: pixel %h line %0d end %b, expected %h line %0d end %b at %0t",
                     lane, sp_pixel[lane], sp_line[lane], sp_line_end[lane],
                     item.pixel, item.line, item.line_end, $time);
            errors++;
          end
        end
      end
    end
  end

  // Pictures of every scale, small odd widths and a full slice width
  initial begin
    int seed;
    int pictures;

    seed = 1;
    pictures = 40;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pictures=%d", pictures));
    void'($urandom(seed));

    for (int lane = 0; lane < LANES; lane++) begin
      for (int p = 0; p < pictures; p++) begin
        int width;
        case (p % 8)
          0: width = 3 + ($urandom % 3);
          1: width = 1280 - ($urandom % 4);
          default: width = 3 + ($urandom % 60);
        endcase
        add_picture(lane, width, 1 + ($urandom % 9), (($urandom % 2) != 0) ? 4 : 2, (($urandom % 2) != 0) ? 4 : 2);
      end
    end
    $display("scaler_tb: seed %0d, %0d and %0d scaled pixels expected", seed,
             expected[0].size(), expected[1].size());

    pix_valid = '0;
    sp_ready = '0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Full rate for a while, then random gaps
    input_percent = 100;
    output_percent = 100;
    repeat (3000) @(posedge clk);
    input_percent = 80;
    output_percent = 70;

    fork
      begin
        wait (stimulus[0].size() == 0 && stimulus[1].size() == 0
              && expected[0].size() == 0 && expected[1].size() == 0);
        repeat (4) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        $display("ERROR timeout with %0d and %0d pixels still expected", expected[0].size(), expected[1].size());
        errors++;
      end
    join_any

    if (busy) begin
      $display("ERROR busy after the last pixel");
      errors++;
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL scaler_tb: %0d errors", errors);
    end
    $display("PASS scaler_tb: %0d scaled pixels", checked);
    $finish;
  end

endmodule
