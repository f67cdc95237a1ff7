// The mosaic writer packs each scaler lane into its own 256-word circular
// region of the window buffer and reads complete bursts back out for the AXI
// write master. The lanes share the buffer's write port in round robin.
module mosaic_writer #(
  parameter int DECODER_COUNT = 2
) (
  input  logic                          clk_output,
  input  logic                          rst_n,
  input  logic                          mem_in_reset,

  input  logic [DECODER_COUNT-1:0]       sp_valid,
  output logic [DECODER_COUNT-1:0]       sp_ready,
  input  logic [DECODER_COUNT-1:0][23:0] sp_pixel,
  input  logic [DECODER_COUNT-1:0]       sp_line_end,
  input  logic [DECODER_COUNT-1:0][10:0] sp_line,
  input  logic [DECODER_COUNT-1:0][27:0] sp_wbase,
  input  logic [DECODER_COUNT-1:0][19:0] sp_wstride,

  output logic                          cmd_valid,
  input  logic                          cmd_ready,
  output logic [31:0]                   cmd_address,
  output logic [4:0]                    cmd_beats,

  output logic                          wd_valid,
  input  logic                          wd_ready,
  output logic [127:0]                  wd_data,
  output logic [15:0]                   wd_strobe,
  output logic                          wd_last,

  input  logic [7:0]                    completed_count,
  output logic [7:0]                    outstanding,

  output logic                          busy
);

  localparam int LANE_BITS = (DECODER_COUNT > 1) ? $clog2(DECODER_COUNT) : 1;

  // Packers
  logic [DECODER_COUNT-1:0]       word_valid;
  logic [DECODER_COUNT-1:0]       word_pop;
  logic [DECODER_COUNT-1:0][31:0] word_data;
  logic [DECODER_COUNT-1:0]       desc_valid;
  logic [DECODER_COUNT-1:0]       desc_pop;
  logic [DECODER_COUNT-1:0][27:0] desc_address;
  logic [DECODER_COUNT-1:0][7:0]  desc_bytes;
  logic [DECODER_COUNT-1:0]       packer_busy;

  for (genvar lane = 0; lane < DECODER_COUNT; lane++) begin : g_lane
    mosaic_packer u_packer (
      .clk          (clk_output),
      .rst_n        (rst_n),
      .sp_valid     (sp_valid[lane]),
      .sp_ready     (sp_ready[lane]),
      .sp_pixel     (sp_pixel[lane]),
      .sp_line_end  (sp_line_end[lane]),
      .sp_line      (sp_line[lane]),
      .sp_wbase     (sp_wbase[lane]),
      .sp_wstride   (sp_wstride[lane]),
      .word_valid   (word_valid[lane]),
      .word_pop     (word_pop[lane]),
      .word_data    (word_data[lane]),
      .desc_valid   (desc_valid[lane]),
      .desc_pop     (desc_pop[lane]),
      .desc_address (desc_address[lane]),
      .desc_bytes   (desc_bytes[lane]),
      .busy         (packer_busy[lane])
    );
  end

  // Window buffer writes, one word per cycle
  logic [DECODER_COUNT-1:0][8:0] written_pointer;
  logic [DECODER_COUNT-1:0][8:0] free_pointer;
  logic [DECODER_COUNT-1:0]      request;
  logic                          write_enable;
  logic [LANE_BITS-1:0]          write_lane;
  logic [LANE_BITS-1:0]          last_write_lane;
  logic [8:0]                    write_address;
  logic [31:0]                   write_data;

  always_comb begin
    for (int l = 0; l < DECODER_COUNT; l++) begin
      request[l] = word_valid[l] & ~(written_pointer[l] - free_pointer[l] >= 9'd256);
    end
  end

  if (DECODER_COUNT == 1) begin : g_one_lane
    assign write_lane = 1'b0;
    assign write_address = {1'b0, written_pointer[0][7:0]};
  end else begin : g_two_lanes
    assign write_lane = (request[0] && request[1]) ? ~last_write_lane : LANE_BITS'(request[1]);
    assign write_address = {1'(write_lane), written_pointer[write_lane][7:0]};
  end

  assign write_enable = |request;
  assign write_data = word_data[write_lane];

  always_comb begin
    word_pop = '0;
    word_pop[write_lane] = write_enable;
  end

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      last_write_lane <= '0;
    end else if (write_enable) begin
      last_write_lane <= write_lane;
    end
  end

  for (genvar lane = 0; lane < DECODER_COUNT; lane++) begin : g_written
    always_ff @(posedge clk_output or negedge rst_n) begin
      if (!rst_n) begin
        written_pointer[lane] <= 9'd0;
      end else if (word_pop[lane]) begin
        written_pointer[lane] <= written_pointer[lane] + 9'd1;
      end
    end
  end

  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;

  sram_512x32 u_window_buffer (
    .clk_write     (clk_output),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .clk_read      (clk_output),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Bursts out
  logic reader_busy;

  burst_reader #(.LANES(DECODER_COUNT)) u_reader (
    .clk             (clk_output),
    .rst_n           (rst_n),
    .mem_in_reset    (mem_in_reset),
    .desc_valid      (desc_valid),
    .desc_pop        (desc_pop),
    .desc_address    (desc_address),
    .desc_bytes      (desc_bytes),
    .written_pointer (written_pointer),
    .free_pointer    (free_pointer),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_address     (cmd_address),
    .cmd_beats       (cmd_beats),
    .wd_valid        (wd_valid),
    .wd_ready        (wd_ready),
    .wd_data         (wd_data),
    .wd_strobe       (wd_strobe),
    .wd_last         (wd_last),
    .completed_count (completed_count),
    .outstanding     (outstanding),
    .busy            (reader_busy)
  );

  assign busy = (|packer_busy) | reader_busy;

  // The two ports of the macro never meet on one address
  assert property (@(posedge clk_output) disable iff (rst_n !== 1'b1)
                   !(write_enable && read_enable && write_address == read_address))
    else $error("window buffer read and write of word %0d in one cycle", write_address);

endmodule
