// The slice decoder takes one chunk per line and decodes one group of three
// pixels per clock. A group passes five stages, which parse it from the three
// substreams, cut out its residuals, dequantize them against the upper pixels,
// close the prediction loop and convert the result to RGB. A refused output
// stops the whole pipeline from a register, and the parse stage inserts a
// bubble whenever a funnel, the upper window or the chunk is not ready.
module slice_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  input  logic [41:0] desc_data,
  output logic [2:0]  desc_read_pointer,

  input  logic [9:0]  rb_write_pointer,
  output logic [9:0]  rb_free_pointer,
  output logic        rb_read_enable,
  output logic [8:0]  rb_read_address,
  input  logic [31:0] rb_read_data,

  input  logic [10:0] cfg_width,
  input  logic [5:0]  cfg_target,
  input  logic [3:0]  cfg_init_qp,
  input  logic [1:0]  cfg_scale,
  input  logic [27:0] cfg_wbase,
  input  logic [19:0] cfg_wstride,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [71:0] pix_data,
  output logic [2:0]  pix_mask,
  output logic        pix_line_end,
  output logic        pix_picture_start,
  output logic [10:0] pix_line,
  output logic [1:0]  pic_scale,
  output logic [27:0] pic_wbase,
  output logic [19:0] pic_wstride,

  output logic        busy,
  output logic [15:0] lines_decoded,
  output logic [15:0] pictures_started
);

  localparam int WIDTH_LIMIT = 1280;

  logic hold;
  logic advance;

  assign advance = !hold;

  // Stage valids
  logic pq_valid;
  logic xq_valid;
  logic qr_valid;
  logic ro_valid;

  // Line and picture sequencing
  logic        line_active;
  logic        parsing;
  logic        picture_open;
  logic        line_zero;
  logic [10:0] width;
  logic [5:0]  target;
  logic [10:0] position;
  logic [2:0]  tail_mask;
  logic        retire;
  logic        ls_write_enable;

  logic        new_picture;
  logic        pipeline_empty;
  logic        line_start;
  logic        picture_start;
  logic [10:0] width_start;
  logic [10:0] width_next;

  assign new_picture = desc_data[41] || !picture_open;
  assign pipeline_empty = !pq_valid && !xq_valid && !qr_valid && !ro_valid
                       && !pix_valid && !hold && !ls_write_enable;
  assign line_start = !line_active && desc_valid && (!new_picture || pipeline_empty);
  assign picture_start = line_start && new_picture;
  // A width past the largest slice is cut to it, so a line always fits the line stores
  assign width_start = (cfg_width > 11'(WIDTH_LIMIT)) ? 11'(WIDTH_LIMIT) : cfg_width;
  assign width_next = picture_start ? width_start : width;

  // Parse step
  logic [2:0] lane_ready;
  logic       upper_ready;
  logic       step;
  logic [10:0] position_next;
  logic       last_group;

  assign step = parsing && (&lane_ready) && upper_ready && advance;
  assign position_next = position + 11'd3;
  assign last_group = (position_next >= width);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      parsing <= 1'b0;
      picture_open <= 1'b0;
      line_zero <= 1'b0;
      width <= '0;
      target <= '0;
      position <= '0;
      tail_mask <= 3'b111;
      pic_scale <= '0;
      pic_wbase <= '0;
      pic_wstride <= '0;
      lines_decoded <= '0;
      pictures_started <= '0;
    end else begin
      if (line_start) begin
        line_active <= 1'b1;
        parsing <= (width_next != 0);
        position <= '0;
        line_zero <= new_picture;
      end else if (step) begin
        position <= position_next;
        if (last_group) begin
          parsing <= 1'b0;
          tail_mask <= (width - position == 11'd1) ? 3'b001
                     : (width - position == 11'd2) ? 3'b011 : 3'b111;
        end
      end
      if (picture_start) begin
        picture_open <= 1'b1;
        width <= width_start;
        target <= cfg_target;
        pic_scale <= cfg_scale;
        pic_wbase <= cfg_wbase;
        pic_wstride <= cfg_wstride;
        pictures_started <= pictures_started + 16'd1;
        lines_decoded <= '0;
      end else if (retire) begin
        lines_decoded <= lines_decoded + 16'd1;
      end
      if (retire) begin
        line_active <= 1'b0;
      end
    end
  end

  // Substream demultiplexer
  logic [2:0]  word_valid;
  logic [31:0] word_data [3];
  logic [2:0]  word_take;
  logic [2:0]  segment_done;

  substream_demux u_substream_demux (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_data         (desc_data),
    .desc_read_pointer (desc_read_pointer),
    .rb_write_pointer  (rb_write_pointer),
    .rb_free_pointer   (rb_free_pointer),
    .rb_read_enable    (rb_read_enable),
    .rb_read_address   (rb_read_address),
    .rb_read_data      (rb_read_data),
    .line_start        (line_start),
    .line_parsed       (line_active && !parsing),
    .retire            (retire),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_take         (word_take),
    .segment_done      (segment_done)
  );

  // VLC units
  logic        ich_group;
  logic        bp_group;
  logic [2:0]  bp_vector;
  logic [5:0]  unit_bits [3];
  logic [3:0]  unit_size [3];
  logic [4:0]  unit_index [3];
  logic [26:0] field_luma;
  logic [29:0] field_co;
  logic [29:0] field_cg;

  vlc_unit #(.LANE(0)) u_vlc_luma (
    .clk          (clk),
    .rst_n        (rst_n),
    .line_start   (line_start),
    .word_valid   (word_valid[0]),
    .word_data    (word_data[0]),
    .word_take    (word_take[0]),
    .segment_done (segment_done[0]),
    .step         (step),
    .ich_in       (1'b0),
    .ready        (lane_ready[0]),
    .ich_out      (ich_group),
    .bp_out       (bp_group),
    .bp_vector    (bp_vector),
    .unit_bits    (unit_bits[0]),
    .size         (unit_size[0]),
    .field        (field_luma),
    .index        (unit_index[0])
  );

  vlc_unit #(.LANE(1)) u_vlc_co (
    .clk          (clk),
    .rst_n        (rst_n),
    .line_start   (line_start),
    .word_valid   (word_valid[1]),
    .word_data    (word_data[1]),
    .word_take    (word_take[1]),
    .segment_done (segment_done[1]),
    .step         (step),
    .ich_in       (ich_group),
    .ready        (lane_ready[1]),
    .ich_out      (),
    .bp_out       (),
    .bp_vector    (),
    .unit_bits    (unit_bits[1]),
    .size         (unit_size[1]),
    .field        (field_co),
    .index        (unit_index[1])
  );

  vlc_unit #(.LANE(2)) u_vlc_cg (
    .clk          (clk),
    .rst_n        (rst_n),
    .line_start   (line_start),
    .word_valid   (word_valid[2]),
    .word_data    (word_data[2]),
    .word_take    (word_take[2]),
    .segment_done (segment_done[2]),
    .step         (step),
    .ich_in       (ich_group),
    .ready        (lane_ready[2]),
    .ich_out      (),
    .bp_out       (),
    .bp_vector    (),
    .unit_bits    (unit_bits[2]),
    .size         (unit_size[2]),
    .field        (field_cg),
    .index        (unit_index[2])
  );

  // Parse stage register
  logic        pq_first;
  logic        pq_last;
  logic        pq_line_zero;
  logic        pq_bp;
  logic        pq_ich;
  logic [2:0]  pq_vector;
  logic [4:0]  pq_index [3];
  logic [3:0]  pq_size [3];
  logic [26:0] pq_field_luma;
  logic [29:0] pq_field_co;
  logic [29:0] pq_field_cg;
  logic [7:0]  pq_bits;

  always_ff @(posedge clk) begin
    if (step) begin
      pq_first <= (position == 0);
      pq_last <= last_group;
      pq_line_zero <= line_zero;
      pq_bp <= bp_group;
      pq_ich <= ich_group;
      pq_vector <= bp_vector;
      pq_index <= unit_index;
      pq_size <= unit_size;
      pq_field_luma <= field_luma;
      pq_field_co <= field_co;
      pq_field_cg <= field_cg;
      pq_bits <= 8'(unit_bits[0]) + 8'(unit_bits[1]) + 8'(unit_bits[2]);
    end
  end

  // History positions before the group's moves
  function automatic logic [4:0] before_move(input logic [4:0] slot, input logic [4:0] moved);
    if (slot == 0) begin
      return moved;
    end else if (slot <= moved) begin
      return slot - 5'd1;
    end else begin
      return slot;
    end
  endfunction

  logic [4:0] position_moved [3];

  // A push is the move to front of the three oldest entries
  always_comb begin
    if (pq_ich) begin
      position_moved[0] = pq_index[0];
      position_moved[1] = before_move(pq_index[1], pq_index[0]);
      position_moved[2] = before_move(before_move(pq_index[2], pq_index[1]), pq_index[0]);
    end else begin
      position_moved[0] = 5'd29;
      position_moved[1] = 5'd30;
      position_moved[2] = 5'd31;
    end
  end

  logic              xq_first;
  logic              xq_last;
  logic              xq_line_zero;
  logic              xq_bp;
  logic              xq_ich;
  logic [2:0]        xq_vector;
  logic [4:0]        xq_position [3];
  logic signed [8:0] xq_delta;

  always_ff @(posedge clk) begin
    if (pq_valid && advance) begin
      xq_first <= pq_first;
      xq_last <= pq_last;
      xq_line_zero <= pq_line_zero;
      xq_bp <= pq_bp;
      xq_ich <= pq_ich;
      xq_vector <= pq_vector;
      xq_position <= position_moved;
      xq_delta <= 9'(pq_bits) - 9'(target);
    end
  end

  // Rate control and the upper window
  logic [3:0] qp;

  rate_control u_rate_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .picture_start (picture_start),
    .init_qp       (cfg_init_qp),
    .update        (xq_valid && advance),
    .delta         (xq_delta),
    .qp            (qp)
  );

  logic [3:0] qlevel_luma;
  logic [3:0] qlevel_chroma;

  assign qlevel_luma = qp >> 1;
  assign qlevel_chroma = 4'((5'(qp) + 5'd1) >> 1);

  logic       ls_read_enable;
  logic [8:0] ls_read_address;
  logic [31:0] ls_read_luma;
  logic [31:0] ls_read_co;
  logic [31:0] ls_read_cg;
  logic       reads_idle;
  logic [7:0] above_luma [3];
  logic [8:0] above_co [3];
  logic [8:0] above_cg [3];
  logic [7:0] corner_luma;
  logic [8:0] corner_co;
  logic [8:0] corner_cg;

  line_window u_line_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .line_start     (line_start),
    .line_zero      (new_picture),
    .width          (width),
    .writes_clear   (!pq_valid && !xq_valid && !qr_valid && !ls_write_enable),
    .read_enable    (ls_read_enable),
    .read_address   (ls_read_address),
    .read_luma      (ls_read_luma),
    .read_co        (ls_read_co),
    .read_cg        (ls_read_cg),
    .reads_idle     (reads_idle),
    .step           (step),
    .upper_ready    (upper_ready),
    .pop            (xq_valid && advance && !xq_line_zero),
    .pop_last       (xq_last),
    .above_luma     (above_luma),
    .above_co       (above_co),
    .above_cg       (above_cg),
    .corner_luma    (corner_luma),
    .corner_co      (corner_co),
    .corner_cg      (corner_cg)
  );

  logic       qr_first;
  logic       qr_last;
  logic       qr_bp;
  logic       qr_ich;
  logic [2:0] qr_vector;
  logic [4:0] qr_position [3];

  always_ff @(posedge clk) begin
    if (xq_valid && advance) begin
      qr_first <= xq_first;
      qr_last <= xq_last;
      qr_bp <= xq_bp;
      qr_ich <= xq_ich;
      qr_vector <= xq_vector;
      qr_position <= xq_position;
    end
  end

  // Reconstruction lanes and the colour history
  logic        recon_update;
  logic [25:0] history_value [3];
  logic [25:0] history_in [3];
  logic [7:0]  ich_luma [3];
  logic [8:0]  ich_co [3];
  logic [8:0]  ich_cg [3];
  logic [7:0]  pixel_luma [3];
  logic [8:0]  pixel_co [3];
  logic [8:0]  pixel_cg [3];

  assign recon_update = qr_valid && advance;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      ich_luma[i] = history_value[i][25:18];
      ich_co[i] = history_value[i][17:9];
      ich_cg[i] = history_value[i][8:0];
      history_in[i] = {pixel_luma[i], pixel_co[i], pixel_cg[i]};
    end
  end

  reconstruction #(.LANE(0)) u_recon_luma (
    .clk           (clk),
    .rst_n         (rst_n),
    .extract_load  (pq_valid && advance),
    .field         (pq_field_luma),
    .size          (pq_size[0]),
    .prepare_load  (xq_valid && advance),
    .line_zero     (xq_line_zero),
    .qlevel        (qlevel_luma),
    .above         (above_luma),
    .corner        (corner_luma),
    .picture_start (picture_start),
    .update        (recon_update),
    .first         (qr_first),
    .last          (qr_last),
    .mode_bp       (qr_bp),
    .mode_ich      (qr_ich),
    .bp_vector     (qr_vector),
    .ich_value     (ich_luma),
    .pixel         (pixel_luma)
  );

  reconstruction #(.LANE(1)) u_recon_co (
    .clk           (clk),
    .rst_n         (rst_n),
    .extract_load  (pq_valid && advance),
    .field         (pq_field_co),
    .size          (pq_size[1]),
    .prepare_load  (xq_valid && advance),
    .line_zero     (xq_line_zero),
    .qlevel        (qlevel_chroma),
    .above         (above_co),
    .corner        (corner_co),
    .picture_start (picture_start),
    .update        (recon_update),
    .first         (qr_first),
    .last          (qr_last),
    .mode_bp       (qr_bp),
    .mode_ich      (qr_ich),
    .bp_vector     (qr_vector),
    .ich_value     (ich_co),
    .pixel         (pixel_co)
  );

  reconstruction #(.LANE(2)) u_recon_cg (
    .clk           (clk),
    .rst_n         (rst_n),
    .extract_load  (pq_valid && advance),
    .field         (pq_field_cg),
    .size          (pq_size[2]),
    .prepare_load  (xq_valid && advance),
    .line_zero     (xq_line_zero),
    .qlevel        (qlevel_chroma),
    .above         (above_cg),
    .corner        (corner_cg),
    .picture_start (picture_start),
    .update        (recon_update),
    .first         (qr_first),
    .last          (qr_last),
    .mode_bp       (qr_bp),
    .mode_ich      (qr_ich),
    .bp_vector     (qr_vector),
    .ich_value     (ich_cg),
    .pixel         (pixel_cg)
  );

  color_history u_color_history (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (picture_start),
    .update   (recon_update),
    .position (qr_position),
    .pixel_in (history_in),
    .lookup   (history_value)
  );

  // Reconstructed group, also the line store write data
  logic       ro_last;
  logic [7:0] ro_luma [3];
  logic [8:0] ro_co [3];
  logic [8:0] ro_cg [3];
  logic [8:0] ls_write_address;

  always_ff @(posedge clk) begin
    if (recon_update) begin
      ro_last <= qr_last;
      ro_luma <= pixel_luma;
      ro_co <= pixel_co;
      ro_cg <= pixel_cg;
      ls_write_address <= qr_first ? 9'd0 : ls_write_address + 9'd1;
    end
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pq_valid <= 1'b0;
      xq_valid <= 1'b0;
      qr_valid <= 1'b0;
      ro_valid <= 1'b0;
      ls_write_enable <= 1'b0;
    end else begin
      if (advance) begin
        pq_valid <= step;
        xq_valid <= pq_valid;
        qr_valid <= xq_valid;
        ro_valid <= qr_valid;
      end
      ls_write_enable <= recon_update;
    end
  end

  // Line stores
  sram_512x32 u_line_store_y (
    .clk_write     (clk),
    .write_enable  (ls_write_enable),
    .write_address (ls_write_address),
    .write_data    ({8'd0, ro_luma[2], ro_luma[1], ro_luma[0]}),
    .clk_read      (clk),
    .read_enable   (ls_read_enable),
    .read_address  (ls_read_address),
    .read_data     (ls_read_luma)
  );

  sram_512x32 u_line_store_co (
    .clk_write     (clk),
    .write_enable  (ls_write_enable),
    .write_address (ls_write_address),
    .write_data    ({5'd0, ro_co[2], ro_co[1], ro_co[0]}),
    .clk_read      (clk),
    .read_enable   (ls_read_enable),
    .read_address  (ls_read_address),
    .read_data     (ls_read_co)
  );

  sram_512x32 u_line_store_cg (
    .clk_write     (clk),
    .write_enable  (ls_write_enable),
    .write_address (ls_write_address),
    .write_data    ({5'd0, ro_cg[2], ro_cg[1], ro_cg[0]}),
    .clk_read      (clk),
    .read_enable   (ls_read_enable),
    .read_address  (ls_read_address),
    .read_data     (ls_read_cg)
  );

  // The write of group h must find the read port at least five groups ahead
  always_ff @(posedge clk) begin
    if (ls_write_enable && rst_n === 1'b1) begin
      read_ahead : assert (reads_idle || 10'(ls_read_address) >= 10'(ls_write_address) + 10'd5)
        else $error("line store read at %0d while writing group %0d", ls_read_address, ls_write_address);
    end
  end

  // Output
  inverse_transform u_inverse_transform (
    .clk               (clk),
    .rst_n             (rst_n),
    .picture_start     (picture_start),
    .in_valid          (ro_valid && advance),
    .in_last           (ro_last),
    .tail_mask         (tail_mask),
    .luma              (ro_luma),
    .chroma_co         (ro_co),
    .chroma_cg         (ro_cg),
    .hold              (hold),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .pix_mask          (pix_mask),
    .pix_line_end      (pix_line_end),
    .pix_picture_start (pix_picture_start),
    .pix_line          (pix_line)
  );

  // Busy is formed from next-state terms, so the decoder gate cannot close in
  // the cycle that takes the last waiting descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= line_active || line_start || desc_valid || pq_valid || xq_valid
           || qr_valid || ro_valid || pix_valid || hold;
    end
  end

endmodule
