// Unit bench of slice_decoder with vectors from slice_decoder_vectors.py.
// The decoder runs on a gated clock opened like the decoder gate, a parser
// model fills its rate buffer, and every output group is compared.
`timescale 1ns/1ps
module slice_decoder_tb;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk_core = ~clk_core;

  // Decoder clock, open while busy or a descriptor waits
  logic clk_decoder;
  logic busy;
  logic desc_valid;

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (busy || desc_valid),
    .test_enable (1'b0),
    .gated_clk   (clk_decoder)
  );

  // Parser side, driven on the falling edge
  logic [41:0] desc_store [4];
  logic [2:0]  desc_write_pointer = '0;
  logic [2:0]  desc_read_pointer;
  logic [41:0] desc_data;
  logic [9:0]  rb_write_pointer = '0;
  logic [9:0]  rb_free_pointer;
  logic        rb_write_enable = 1'b0;
  logic [8:0]  rb_write_address = '0;
  logic [31:0] rb_write_data = '0;
  logic        rb_read_enable;
  logic [8:0]  rb_read_address;
  logic [31:0] rb_read_data;

  assign desc_valid = (desc_write_pointer != desc_read_pointer);
  assign desc_data = desc_store[desc_read_pointer[1:0]];

  sram_512x32 u_rate_buffer (
    .clk_write     (clk_core),
    .write_enable  (rb_write_enable),
    .write_address (rb_write_address),
    .write_data    (rb_write_data),
    .clk_read      (clk_decoder),
    .read_enable   (rb_read_enable),
    .read_address  (rb_read_address),
    .read_data     (rb_read_data)
  );

  // Configuration and output
  logic [10:0] cfg_width = '0;
  logic [5:0]  cfg_target = '0;
  logic [3:0]  cfg_init_qp = '0;
  logic [1:0]  cfg_scale = '0;
  logic [27:0] cfg_wbase = '0;
  logic [19:0] cfg_wstride = '0;
  logic        pix_valid;
  logic        pix_ready = 1'b0;
  logic [71:0] pix_data;
  logic [2:0]  pix_mask;
  logic        pix_line_end;
  logic        pix_picture_start;
  logic [10:0] pix_line;
  logic [1:0]  pic_scale;
  logic [27:0] pic_wbase;
  logic [19:0] pic_wstride;
  logic [15:0] lines_decoded;
  logic [15:0] pictures_started;

  slice_decoder u_dut (
    .clk               (clk_decoder),
    .rst_n             (rst_n),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_read_pointer (desc_read_pointer),
    .rb_write_pointer  (rb_write_pointer),
    .rb_free_pointer   (rb_free_pointer),
    .rb_read_enable    (rb_read_enable),
    .rb_read_address   (rb_read_address),
    .rb_read_data      (rb_read_data),
    .cfg_width         (cfg_width),
    .cfg_target        (cfg_target),
    .cfg_init_qp       (cfg_init_qp),
    .cfg_scale         (cfg_scale),
    .cfg_wbase         (cfg_wbase),
    .cfg_wstride       (cfg_wstride),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .pix_mask          (pix_mask),
    .pix_line_end      (pix_line_end),
    .pix_picture_start (pix_picture_start),
    .pix_line          (pix_line),
    .pic_scale         (pic_scale),
    .pic_wbase         (pic_wbase),
    .pic_wstride       (pic_wstride),
    .busy              (busy),
    .lines_decoded     (lines_decoded),
    .pictures_started  (pictures_started)
  );

  // Run settings
  string vectors;
  int    seed = 1;
  int    ready_percent = 100;
  int    gaps = 0;
  int    errors = 0;

  // Expected groups
  int          expect_count = 0;
  int          expect_section [$];
  int          expect_line [$];
  int          expect_mask [$];
  int          expect_last [$];
  int          expect_first [$];
  int          expect_compare [$];
  int          expect_scale [$];
  int          expect_wbase [$];
  int          expect_wstride [$];
  logic [71:0] expect_data [$];
  int          checked = 0;
  int          pictures_pushed = 0;
  int          lines_pushed = 0;
  int          lines_in_picture = 0;
  bit          stimulus_done = 1'b0;

  task automatic load_expect();
    int   fd;
    int   section;
    int   line;
    int   mask;
    int   last;
    int   first;
    int   compare;
    int   scale;
    int   wbase;
    int   wstride;
    logic [71:0] data;
    fd = $fopen({vectors, "/expect.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "slice_decoder_tb: cannot open %s/expect.txt", vectors);
    end
    while ($fscanf(fd, "%d %d %d %d %d %d %d %h %h %h", section, line, mask, last, first, compare,
                   scale, wbase, wstride, data) == 10) begin
      expect_section.push_back(section);
      expect_line.push_back(line);
      expect_mask.push_back(mask);
      expect_last.push_back(last);
      expect_first.push_back(first);
      expect_compare.push_back(compare);
      expect_scale.push_back(scale);
      expect_wbase.push_back(wbase);
      expect_wstride.push_back(wstride);
      expect_data.push_back(data);
      expect_count++;
    end
    $fclose(fd);
  endtask

  function automatic int chance(int percent);
    return (int'($urandom_range(99, 0)) < percent) ? 1 : 0;
  endfunction

  // Parser model
  task automatic write_word(logic [31:0] word);
    rb_write_enable = 1'b0;
    while (10'(rb_write_pointer - rb_free_pointer) >= 10'd512 || (gaps != 0 && chance(20 * gaps) == 1)) begin
      @(negedge clk_core);
    end
    rb_write_enable = 1'b1;
    rb_write_address = rb_write_pointer[8:0];
    rb_write_data = word;
    rb_write_pointer = rb_write_pointer + 10'd1;
    @(negedge clk_core);
    rb_write_enable = 1'b0;
  endtask

  // Reset in the middle of decoding. The parser model restarts with the
  // decoder, and the groups still owed from before the reset are dropped.
  int resets = 0;

  task automatic reset_mid_run();
    int section;
    int dropped;
    repeat ($urandom_range(300, 30)) @(negedge clk_core);
    rst_n = 1'b0;
    resets++;
    section = expect_section[checked < expect_count ? checked : expect_count - 1];
    dropped = 0;
    while (checked < expect_count && expect_section[checked] == section) begin
      checked++;
      dropped++;
    end
    $display("slice_decoder_tb: reset with %0d groups of the section still owed", dropped);
    desc_write_pointer = '0;
    rb_write_pointer = '0;
    rb_write_enable = 1'b0;
    pictures_pushed = 0;
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (2) @(negedge clk_core);
  endtask

  task automatic run_stimulus();
    int          fd;
    int          code;
    int          width;
    int          target;
    int          init_qp;
    int          scale;
    int          first;
    int          tag;
    int          y_words;
    int          co_words;
    int          cg_words;
    logic [27:0] wbase;
    logic [19:0] wstride;
    logic [31:0] word;
    fd = $fopen({vectors, "/stimulus.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "slice_decoder_tb: cannot open %s/stimulus.txt", vectors);
    end
    forever begin
      if ($fscanf(fd, "%d", code) != 1) begin
        $fatal(1, "slice_decoder_tb: stimulus ends without its end record");
      end
      if (code == 9) begin
        break;
      end
      case (code)
        1: begin
          void'($fscanf(fd, "%d %d %d %d %h %h", width, target, init_qp, scale, wbase, wstride));
          // The previous picture must have latched its own settings first
          while (int'(pictures_started) != pictures_pushed) begin
            @(negedge clk_core);
          end
          cfg_width = 11'(width);
          cfg_target = 6'(target);
          cfg_init_qp = 4'(init_qp);
          cfg_scale = 2'(scale);
          cfg_wbase = wbase;
          cfg_wstride = wstride;
        end
        2: begin
          void'($fscanf(fd, "%d %d %d %d %d", first, tag, y_words, co_words, cg_words));
          while (3'(desc_write_pointer - desc_read_pointer) >= 3'd4) begin
            @(negedge clk_core);
          end
          desc_store[desc_write_pointer[1:0]] = {1'(first), 4'(tag), rb_write_pointer,
                                                 9'(y_words), 9'(co_words), 9'(cg_words)};
          desc_write_pointer = desc_write_pointer + 3'd1;
          if (first != 0) begin
            pictures_pushed++;
          end
          lines_pushed++;
          @(negedge clk_core);
        end
        3: begin
          void'($fscanf(fd, "%h", word));
          write_word(word);
        end
        8: begin
          reset_mid_run();
        end
        default: begin
          $fatal(1, "slice_decoder_tb: bad stimulus record %0d", code);
        end
      endcase
    end
    $fclose(fd);
    stimulus_done = 1'b1;
  endtask

  // Output back-pressure
  always @(negedge clk_core) begin
    pix_ready <= (chance(ready_percent) == 1);
  end

  // Output check
  always @(posedge clk_decoder) begin
    if (rst_n && pix_valid && pix_ready) begin
      if (checked >= expect_count) begin
        $display("slice_decoder_tb: unexpected group, line %0d", pix_line);
        errors++;
      end else begin
        logic [71:0] mask_bits;
        logic [71:0] want;
        want = expect_data[checked];
        mask_bits = '0;
        for (int i = 0; i < 3; i++) begin
          if (expect_mask[checked][i]) begin
            mask_bits[24 * i +: 24] = '1;
          end
        end
        if (pix_mask != 3'(expect_mask[checked]) || pix_line_end != 1'(expect_last[checked])
            || pix_picture_start != 1'(expect_first[checked]) || int'(pix_line) != expect_line[checked]
            || pic_scale != 2'(expect_scale[checked]) || pic_wbase != 28'(expect_wbase[checked])
            || pic_wstride != 20'(expect_wstride[checked])) begin
          $display("slice_decoder_tb: group %0d framing: mask %b/%b end %b/%0d start %b/%0d line %0d/%0d",
                 checked, pix_mask, 3'(expect_mask[checked]), pix_line_end, expect_last[checked],
                 pix_picture_start, expect_first[checked], pix_line, expect_line[checked]);
          errors++;
        end else if (expect_compare[checked] != 0 && ((pix_data ^ want) & mask_bits) != '0) begin
          $display("slice_decoder_tb: group %0d line %0d data %018h, model %018h",
                 checked, pix_line, pix_data & mask_bits, want);
          errors++;
        end
      end
      checked++;
      if (errors > 10) begin
        $fatal(1, "slice_decoder_tb: FAIL, too many mismatches");
      end
    end
  end

  // Parse trace, to compare with the model's group records
  bit trace = 1'b0;

  always @(posedge clk_decoder) begin
    if (trace && u_dut.step) begin
      $display("trace group x=%0d ich=%b bp=%b v=%0d bits=%0d/%0d/%0d sizes=%0d/%0d/%0d qp_now=%0d",
               u_dut.position, u_dut.ich_group, u_dut.bp_group, u_dut.bp_vector,
               u_dut.unit_bits[0], u_dut.unit_bits[1], u_dut.unit_bits[2],
               u_dut.unit_size[0], u_dut.unit_size[1], u_dut.unit_size[2], u_dut.qp);
    end
  end

  always @(posedge clk_decoder) begin
    if (trace && u_dut.recon_update) begin
      $display("trace recon ich=%b bp=%b left=%0d residual=%0d/%0d/%0d luma=%0d/%0d/%0d co=%0d/%0d/%0d cg=%0d/%0d/%0d",
               u_dut.qr_ich, u_dut.qr_bp, u_dut.u_recon_luma.left,
               u_dut.u_recon_luma.scaled_q[0], u_dut.u_recon_luma.scaled_q[1],
               u_dut.u_recon_luma.scaled_q[2], u_dut.pixel_luma[0], u_dut.pixel_luma[1],
               u_dut.pixel_luma[2], u_dut.pixel_co[0], u_dut.pixel_co[1], u_dut.pixel_co[2], u_dut.pixel_cg[0], u_dut.pixel_cg[1], u_dut.pixel_cg[2]);
    end
  end

  always @(posedge clk_decoder) begin
    if (trace && u_dut.ro_valid && !u_dut.hold) begin
      $display("trace out rgb=%018h co=%0d/%0d/%0d", u_dut.u_inverse_transform.rgb, u_dut.ro_co[0], u_dut.ro_co[1], u_dut.ro_co[2]);
    end
  end

  always @(posedge clk_decoder) begin
    if (trace && u_dut.xq_valid && !u_dut.hold) begin
      $display("trace prepare first_pop=%b pop=%b zero=%b above=%0d/%0d/%0d corner=%0d qp=%0d", u_dut.u_line_window.first_pop, u_dut.u_line_window.pop, u_dut.xq_line_zero,
               u_dut.above_luma[0], u_dut.above_luma[1], u_dut.above_luma[2], u_dut.corner_luma, u_dut.qp);
    end
  end

  // Decoder clock count and parse waits, for the throughput note
  longint decoder_cycles = 0;
  longint wait_lane [3] = '{0, 0, 0};
  longint wait_upper = 0;
  longint wait_hold = 0;
  longint between_lines = 0;

  always @(posedge clk_decoder) begin
    decoder_cycles <= decoder_cycles + 1;
    if (u_dut.parsing && !u_dut.step) begin
      for (int k = 0; k < 3; k++) begin
        if (!u_dut.lane_ready[k]) begin
          wait_lane[k] <= wait_lane[k] + 1;
        end
      end
      if (!u_dut.upper_ready) begin
        wait_upper <= wait_upper + 1;
      end
      if (u_dut.hold) begin
        wait_hold <= wait_hold + 1;
      end
    end
    if (!u_dut.parsing) begin
      between_lines <= between_lines + 1;
    end
  end

  initial begin
    longint idle;
    int     last_checked;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "slice_decoder_tb: +vectors=DIR is required");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("gaps=%d", gaps));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    load_expect();

    // A falling edge, so the asynchronous resets act while the gate is shut
    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk_core);
    if ($isunknown({busy, pix_valid, desc_read_pointer, rb_free_pointer, rb_read_enable,
                    rb_read_address, pix_mask, pix_line_end, pix_picture_start, pix_line,
                    pic_scale, pic_wbase, pic_wstride, lines_decoded, pictures_started})) begin
      $display("slice_decoder_tb: a control output is unknown in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk_core);

    fork
      run_stimulus();
    join_none

    // Wait for every group, with a watchdog on progress
    idle = 0;
    last_checked = 0;
    while (!(stimulus_done && checked >= expect_count && !busy)) begin
      @(negedge clk_core);
      if (checked != last_checked) begin
        idle = 0;
        last_checked = checked;
      end else begin
        idle++;
      end
      if (idle > 200000) begin
        $fatal(1, "slice_decoder_tb: FAIL, stuck after %0d of %0d groups", checked, expect_count);
      end
    end

    if (int'(pictures_started) != pictures_pushed) begin
      $display("slice_decoder_tb: %0d pictures started, %0d pushed", pictures_started, pictures_pushed);
      errors++;
    end
    if (rb_free_pointer != rb_write_pointer) begin
      $display("slice_decoder_tb: free pointer %0d, write pointer %0d", rb_free_pointer, rb_write_pointer);
      errors++;
    end
    repeat (4) @(negedge clk_core);
    if (busy || u_dut.pix_valid) begin
      $display("slice_decoder_tb: decoder still busy after the last group");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "slice_decoder_tb: FAIL, %0d errors in %0d groups", errors, checked);
    end
    $display("slice_decoder_tb: parse waits luma %0d co %0d cg %0d upper %0d output %0d, not parsing %0d",
             wait_lane[0], wait_lane[1], wait_lane[2], wait_upper, wait_hold, between_lines);
    $display("slice_decoder_tb: PASS, %0d groups in %0d decoder cycles, %0d lines, %0d pictures, %0d resets",
             checked, decoder_cycles, lines_pushed, pictures_pushed, resets);
    $finish;
  end

endmodule
