// Degu-DSCD: compressed slice decoder and mosaic writer
module dscd #(
  parameter int DECODER_COUNT = 2
) (
  input  logic         clk_core,
  input  logic         clk_rx,
  input  logic         clk_mem,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_rx_n,
  input  logic         rst_mem_n,
  input  logic         rst_cfg_n,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tid,
  input  logic [0:0]   s_axis_tuser,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Internal resets of each domain
  logic rst_core_int_n;
  logic rst_rx_int_n;
  logic rst_mem_int_n;
  logic rst_mem_port_n;
  logic rst_cfg_int_n;

  reset_sync #(.DELAY(12)) u_reset_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_core_int_n)
  );

  reset_sync #(.DELAY(6)) u_reset_rx (
    .clk       (clk_rx),
    .rst_pin_n (rst_rx_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_rx_int_n)
  );

  reset_sync #(.DELAY(6)) u_reset_mem (
    .clk       (clk_mem),
    .rst_pin_n (rst_mem_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_mem_int_n)
  );

  // AXI4 wants AWVALID and WVALID low as soon as ARESETn falls
  reset_sync #(.DELAY(0)) u_reset_mem_port (
    .clk       (clk_mem),
    .rst_pin_n (rst_mem_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_mem_port_n)
  );

  reset_sync #(.DELAY(4)) u_reset_cfg (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_cfg_int_n)
  );

  // Each domain's own view of its pin, two edges after it falls. A domain's
  // crossing halves stop there, before any neighbour's flag closes the other
  // half (see the specification's reset timing table).
  logic core_seen_core_n;
  logic rx_seen_rx_n;
  logic mem_seen_mem_n;
  logic core_reset_seen;
  logic rx_reset_seen;
  logic mem_reset_seen;

  reset_sync #(.DELAY(1)) u_seen_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_seen_core_n)
  );

  reset_sync #(.DELAY(1)) u_seen_rx (
    .clk       (clk_rx),
    .rst_pin_n (rst_rx_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_seen_rx_n)
  );

  reset_sync #(.DELAY(1)) u_seen_mem (
    .clk       (clk_mem),
    .rst_pin_n (rst_mem_n),
    .scan_mode (scan_mode),
    .rst_n     (mem_seen_mem_n)
  );

  assign core_reset_seen = ~core_seen_core_n;
  assign rx_reset_seen = ~rx_seen_rx_n;
  assign mem_reset_seen = ~mem_seen_mem_n;

  // "Other side in reset" flags, each asserting at the edge count of the
  // specification's reset timing table (DELAY + 1)
  logic rx_seen_core_n;
  logic mem_seen_core_n;
  logic core_seen_rx_n;
  logic core_seen_mem_n;
  logic core_seen_cfg_n;
  logic ring_seen_cfg_n;
  logic rx_in_reset;
  logic mem_in_reset;
  logic core_in_reset_mem;
  logic core_in_reset_cfg;
  logic ring_reset_seen;

  reset_sync #(.DELAY(6)) u_flag_rx_in_core (
    .clk       (clk_core),
    .rst_pin_n (rst_rx_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_seen_core_n)
  );

  reset_sync #(.DELAY(5)) u_flag_mem_in_core (
    .clk       (clk_core),
    .rst_pin_n (rst_mem_n),
    .scan_mode (scan_mode),
    .rst_n     (mem_seen_core_n)
  );

  reset_sync #(.DELAY(2)) u_flag_core_in_rx (
    .clk       (clk_rx),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_seen_rx_n)
  );

  reset_sync #(.DELAY(3)) u_flag_core_in_mem (
    .clk       (clk_mem),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_seen_mem_n)
  );

  reset_sync #(.DELAY(1)) u_flag_core_in_cfg (
    .clk       (clk_cfg),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_seen_cfg_n)
  );

  // The ring node stops taking packets two edges after its own pin falls,
  // well before its delayed internal reset
  reset_sync #(.DELAY(1)) u_flag_ring_in_cfg (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_seen_cfg_n)
  );

  assign rx_in_reset = ~rx_seen_core_n;
  assign mem_in_reset = ~mem_seen_core_n;
  assign core_in_reset_mem = ~core_seen_mem_n;
  assign core_in_reset_cfg = ~core_seen_cfg_n;
  assign ring_reset_seen = ~ring_seen_cfg_n;

  // Crossing halves held while either side is in reset
  logic stream_rx_rst_n;
  logic stream_core_rst_n;
  logic burst_core_rst_n;

  assign stream_rx_rst_n = rst_rx_int_n & core_seen_rx_n;
  assign stream_core_rst_n = rst_core_int_n & rx_seen_core_n;
  assign burst_core_rst_n = rst_core_int_n & mem_seen_core_n;

  // Regional clocks
  logic                     clk_parser;
  logic [DECODER_COUNT-1:0] clk_decoder;
  logic                     clk_output;

  // Stream crossing
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [3:0]   beat_id;
  logic         beat_first;
  logic         stream_not_empty;

  stream_fifo u_stream_fifo (
    .scan_en       (scan_en),
    .clk_rx        (clk_rx),
    .rx_rst_n      (stream_rx_rst_n),
    .rx_hold       (rx_reset_seen),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .clk_core      (clk_core),
    .clk_parser    (clk_parser),
    .core_rst_n    (stream_core_rst_n),
    .core_hold     (core_reset_seen),
    .out_valid     (beat_valid),
    .out_ready     (beat_ready),
    .out_data      (beat_data),
    .out_keep      (beat_keep),
    .out_last      (beat_last),
    .out_id        (beat_id),
    .out_first     (beat_first),
    .not_empty     (stream_not_empty)
  );

  // Configuration
  logic [DECODER_COUNT-1:0]       bind_enable;
  logic [DECODER_COUNT-1:0][3:0]  bind_source;
  logic [DECODER_COUNT-1:0]       bind_column;
  logic [DECODER_COUNT-1:0][10:0] cfg_width;
  logic [DECODER_COUNT-1:0][5:0]  cfg_target;
  logic [DECODER_COUNT-1:0][3:0]  cfg_init_qp;
  logic [DECODER_COUNT-1:0][1:0]  cfg_scale;
  logic [DECODER_COUNT-1:0][27:0] cfg_wbase;
  logic [DECODER_COUNT-1:0][19:0] cfg_wstride;

  // Parser
  logic [DECODER_COUNT-1:0]       rb_write_enable;
  logic [DECODER_COUNT-1:0][8:0]  rb_write_address;
  logic [DECODER_COUNT-1:0][31:0] rb_write_data;
  logic [DECODER_COUNT-1:0][9:0]  rb_write_pointer;
  logic [DECODER_COUNT-1:0][9:0]  rb_free_pointer;
  logic [DECODER_COUNT-1:0]       desc_valid;
  logic [DECODER_COUNT-1:0][41:0] desc_data;
  logic [DECODER_COUNT-1:0][2:0]  desc_read_pointer;
  logic                           parser_busy;
  logic                           drop_pulse;
  logic                           tag_error_pulse;

  chunk_parser #(.DECODER_COUNT(DECODER_COUNT)) u_chunk_parser (
    .clk               (clk_parser),
    .rst_n             (rst_core_int_n),
    .in_valid          (beat_valid),
    .in_ready          (beat_ready),
    .in_data           (beat_data),
    .in_keep           (beat_keep),
    .in_last           (beat_last),
    .in_id             (beat_id),
    .in_first          (beat_first),
    .rx_in_reset       (rx_in_reset),
    .bind_enable       (bind_enable),
    .bind_source       (bind_source),
    .bind_column       (bind_column),
    .rb_write_enable   (rb_write_enable),
    .rb_write_address  (rb_write_address),
    .rb_write_data     (rb_write_data),
    .rb_write_pointer  (rb_write_pointer),
    .rb_free_pointer   (rb_free_pointer),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_read_pointer (desc_read_pointer),
    .busy              (parser_busy),
    .drop_pulse        (drop_pulse),
    .tag_error_pulse   (tag_error_pulse)
  );

  // Decoders, each with its rate buffer
  logic [DECODER_COUNT-1:0]       pix_valid;
  logic [DECODER_COUNT-1:0]       pix_ready;
  logic [DECODER_COUNT-1:0][71:0] pix_data;
  logic [DECODER_COUNT-1:0][2:0]  pix_mask;
  logic [DECODER_COUNT-1:0]       pix_line_end;
  logic [DECODER_COUNT-1:0]       pix_picture_start;
  logic [DECODER_COUNT-1:0][10:0] pix_line;
  logic [DECODER_COUNT-1:0][1:0]  pic_scale;
  logic [DECODER_COUNT-1:0][27:0] pic_wbase;
  logic [DECODER_COUNT-1:0][19:0] pic_wstride;
  logic [DECODER_COUNT-1:0]       decoder_busy;
  logic [DECODER_COUNT-1:0][15:0] lines_decoded;
  logic [DECODER_COUNT-1:0][15:0] pictures_started;

  for (genvar decoder = 0; decoder < DECODER_COUNT; decoder++) begin : g_decoder
    logic        rb_read_enable;
    logic [8:0]  rb_read_address;
    logic [31:0] rb_read_data;

    sram_512x32 u_rate_buffer (
      .clk_write     (clk_parser),
      .write_enable  (rb_write_enable[decoder]),
      .write_address (rb_write_address[decoder]),
      .write_data    (rb_write_data[decoder]),
      .clk_read      (clk_decoder[decoder]),
      .read_enable   (rb_read_enable),
      .read_address  (rb_read_address),
      .read_data     (rb_read_data)
    );

    slice_decoder u_slice_decoder (
      .clk               (clk_decoder[decoder]),
      .rst_n             (rst_core_int_n),
      .desc_valid        (desc_valid[decoder]),
      .desc_data         (desc_data[decoder]),
      .desc_read_pointer (desc_read_pointer[decoder]),
      .rb_write_pointer  (rb_write_pointer[decoder]),
      .rb_free_pointer   (rb_free_pointer[decoder]),
      .rb_read_enable    (rb_read_enable),
      .rb_read_address   (rb_read_address),
      .rb_read_data      (rb_read_data),
      .cfg_width         (cfg_width[decoder]),
      .cfg_target        (cfg_target[decoder]),
      .cfg_init_qp       (cfg_init_qp[decoder]),
      .cfg_scale         (cfg_scale[decoder]),
      .cfg_wbase         (cfg_wbase[decoder]),
      .cfg_wstride       (cfg_wstride[decoder]),
      .pix_valid         (pix_valid[decoder]),
      .pix_ready         (pix_ready[decoder]),
      .pix_data          (pix_data[decoder]),
      .pix_mask          (pix_mask[decoder]),
      .pix_line_end      (pix_line_end[decoder]),
      .pix_picture_start (pix_picture_start[decoder]),
      .pix_line          (pix_line[decoder]),
      .pic_scale         (pic_scale[decoder]),
      .pic_wbase         (pic_wbase[decoder]),
      .pic_wstride       (pic_wstride[decoder]),
      .busy              (decoder_busy[decoder]),
      .lines_decoded     (lines_decoded[decoder]),
      .pictures_started  (pictures_started[decoder])
    );
  end

  // Scaler and mosaic writer
  logic [DECODER_COUNT-1:0]       sp_valid;
  logic [DECODER_COUNT-1:0]       sp_ready;
  logic [DECODER_COUNT-1:0][23:0] sp_pixel;
  logic [DECODER_COUNT-1:0]       sp_line_end;
  logic [DECODER_COUNT-1:0][10:0] sp_line;
  logic [DECODER_COUNT-1:0][27:0] sp_wbase;
  logic [DECODER_COUNT-1:0][19:0] sp_wstride;
  logic                           scaler_busy;

  scaler #(.DECODER_COUNT(DECODER_COUNT)) u_scaler (
    .clk_output   (clk_output),
    .rst_n        (rst_core_int_n),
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

  logic         cmd_valid;
  logic         cmd_ready;
  logic [31:0]  cmd_address;
  logic [4:0]   cmd_beats;
  logic         wd_valid;
  logic         wd_ready;
  logic [127:0] wd_data;
  logic [15:0]  wd_strobe;
  logic         wd_last;
  logic [7:0]   completed_count;
  logic [7:0]   outstanding;
  logic         writer_busy;
  logic         axi_error;
  logic         error_clear;

  mosaic_writer #(.DECODER_COUNT(DECODER_COUNT)) u_mosaic_writer (
    .clk_output      (clk_output),
    .rst_n           (rst_core_int_n),
    .mem_in_reset    (mem_in_reset),
    .sp_valid        (sp_valid),
    .sp_ready        (sp_ready),
    .sp_pixel        (sp_pixel),
    .sp_line_end     (sp_line_end),
    .sp_line         (sp_line),
    .sp_wbase        (sp_wbase),
    .sp_wstride      (sp_wstride),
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
    .busy            (writer_busy)
  );

  // AXI4 write master on clk_mem
  axi_write_master u_axi_write_master (
    .scan_en           (scan_en),
    .clk_output        (clk_output),
    .core_rst_n        (burst_core_rst_n),
    .error_rst_n       (rst_core_int_n),
    .core_reset_seen   (core_reset_seen),
    .clk_core          (clk_core),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_address       (cmd_address),
    .cmd_beats         (cmd_beats),
    .wd_valid          (wd_valid),
    .wd_ready          (wd_ready),
    .wd_data           (wd_data),
    .wd_strobe         (wd_strobe),
    .wd_last           (wd_last),
    .completed_count   (completed_count),
    .axi_error         (axi_error),
    .error_clear       (error_clear),
    .clk_mem           (clk_mem),
    .mem_rst_n         (rst_mem_int_n),
    .mem_port_rst_n    (rst_mem_port_n),
    .mem_reset_seen    (mem_reset_seen),
    .core_in_reset_mem (core_in_reset_mem),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bresp       (m_axi_bresp)
  );

  // Regional gates and wake-up
  logic                          parser_clock_on;
  logic [DECODER_COUNT-1:0]      decoder_clock_on;
  logic                          output_clock_on;
  logic [DECODER_COUNT-1:0][7:0] wake_delay;

  clock_control #(.DECODER_COUNT(DECODER_COUNT)) u_clock_control (
    .clk_core         (clk_core),
    .rst_n            (rst_core_int_n),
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

  // Register ring and the register file
  logic        req_valid;
  logic        req_ready;
  logic        req_write;
  logic [7:0]  req_address;
  logic [31:0] req_data;
  logic        rsp_valid;
  logic [31:0] rsp_data;

  ring_node u_ring_node (
    .scan_en           (scan_en),
    .clk_cfg           (clk_cfg),
    .cfg_rst_n         (rst_cfg_int_n),
    .ring_reset_seen   (ring_reset_seen),
    .core_in_reset_cfg (core_in_reset_cfg),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk_core          (clk_core),
    .core_rst_n        (rst_core_int_n),
    .core_hold         (core_reset_seen),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_write         (req_write),
    .req_address       (req_address),
    .req_data          (req_data),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data)
  );

  config_registers #(.DECODER_COUNT(DECODER_COUNT)) u_config_registers (
    .clk_core         (clk_core),
    .rst_n            (rst_core_int_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_data         (req_data),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .bind_enable      (bind_enable),
    .bind_source      (bind_source),
    .bind_column      (bind_column),
    .cfg_width        (cfg_width),
    .cfg_target       (cfg_target),
    .cfg_init_qp      (cfg_init_qp),
    .cfg_scale        (cfg_scale),
    .cfg_wbase        (cfg_wbase),
    .cfg_wstride      (cfg_wstride),
    .drop_pulse       (drop_pulse),
    .tag_error_pulse  (tag_error_pulse),
    .parser_clock_on  (parser_clock_on),
    .output_clock_on  (output_clock_on),
    .decoder_clock_on (decoder_clock_on),
    .axi_error        (axi_error),
    .error_clear      (error_clear),
    .outstanding      (outstanding),
    .wake_delay       (wake_delay),
    .lines_decoded    (lines_decoded),
    .pictures_started (pictures_started)
  );

endmodule
