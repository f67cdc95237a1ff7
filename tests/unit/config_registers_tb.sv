// Unit testbench of config_registers: random accesses against a register map model
`timescale 1ns/1ps
module config_registers_tb;

  localparam int DECODER_COUNT = 2;

  int seed = 1;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;

  always #6.349 clk_core = ~clk_core;

  logic                           req_valid;
  logic                           req_ready;
  logic                           req_write;
  logic [7:0]                     req_address;
  logic [31:0]                    req_data;
  logic                           rsp_valid;
  logic [31:0]                    rsp_data;
  logic [DECODER_COUNT-1:0]       bind_enable;
  logic [DECODER_COUNT-1:0][3:0]  bind_source;
  logic [DECODER_COUNT-1:0]       bind_column;
  logic [DECODER_COUNT-1:0][10:0] cfg_width;
  logic [DECODER_COUNT-1:0][5:0]  cfg_target;
  logic [DECODER_COUNT-1:0][3:0]  cfg_init_qp;
  logic [DECODER_COUNT-1:0][1:0]  cfg_scale;
  logic [DECODER_COUNT-1:0][27:0] cfg_wbase;
  logic [DECODER_COUNT-1:0][19:0] cfg_wstride;
  logic                           drop_pulse = 1'b0;
  logic                           tag_error_pulse = 1'b0;
  logic                           parser_clock_on;
  logic                           output_clock_on;
  logic [DECODER_COUNT-1:0]       decoder_clock_on;
  logic                           axi_error;
  logic                           error_clear;
  logic [7:0]                     outstanding;
  logic [DECODER_COUNT-1:0][7:0]  wake_delay;
  logic [DECODER_COUNT-1:0][15:0] lines_decoded;
  logic [DECODER_COUNT-1:0][15:0] pictures_started;

  config_registers #(.DECODER_COUNT(DECODER_COUNT)) u_dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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

  int errors = 0;
  int reads = 0;

  // Register map model: the value a read must return
  logic [31:0] model [256];
  logic [31:0] writable [256];
  int          drops_model = 0;
  int          tag_model = 0;

  function automatic logic [31:0] expected_value(input logic [7:0] address);
    case (address)
      8'h00: return 32'h44534344;
      8'h01: return {16'd0, 8'(DECODER_COUNT), 8'd3};
      8'h02: return {16'd0, outstanding, 3'd0, axi_error, decoder_clock_on, output_clock_on, parser_clock_on};
      8'h03, 8'h05: return {16'(tag_model), 16'(drops_model)};
      8'h04: return {16'd0, wake_delay[1], wake_delay[0]};
      8'h06: return {27'd0, axi_error, 4'd0};
      8'h16: return {pictures_started[0], lines_decoded[0]};
      8'h26: return {pictures_started[1], lines_decoded[1]};
      default: return model[address];
    endcase
  endfunction

  // One access; a read is checked against the model. Stimulus changes at
  // the falling edge, away from the edge that samples it.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_core);
    req_valid = 1'b1;
    req_write = write;
    req_address = address;
    req_data = data;
    @(negedge clk_core);
    req_valid = 1'b0;
    if (write) begin
      model[address] = (model[address] & ~writable[address]) | (data & writable[address]);
    end else begin
      reads++;
      if (!rsp_valid || rsp_data != expected_value(address)) begin
        $display("ERROR read %02h gave %h (valid %b), expected %h at %0t", address, rsp_data, rsp_valid, expected_value(address), $time);
        errors++;
      end
      if (address == 8'h05) begin
        drops_model = 0;
        tag_model = 0;
      end
    end
  endtask

  function automatic int saturating(int count, bit pulse);
    return (pulse && count < 65535) ? count + 1 : count;
  endfunction

  // A read of 0x05 with errors in the cycle before it is performed, which
  // its reply includes, and in the cycle it is performed, which count after
  // the clear
  task automatic clear_cycle(bit drop_before, bit tag_before, bit drop_same, bit tag_same);
    logic [31:0] expected;
    @(negedge clk_core);
    req_valid = 1'b1;
    req_write = 1'b0;
    req_address = 8'h05;
    req_data = $urandom;
    drop_pulse = drop_before;
    tag_error_pulse = tag_before;
    drops_model = saturating(drops_model, drop_before);
    tag_model = saturating(tag_model, tag_before);
    @(negedge clk_core);
    req_valid = 1'b0;
    drop_pulse = drop_same;
    tag_error_pulse = tag_same;
    expected = {16'(tag_model), 16'(drops_model)};
    reads++;
    if (!rsp_valid || rsp_data != expected) begin
      $display("ERROR read-to-clear gave %h (valid %b), expected %h at %0t", rsp_data, rsp_valid, expected, $time);
      errors++;
    end
    drops_model = int'(drop_same);
    tag_model = int'(tag_same);
    @(negedge clk_core);
    drop_pulse = 1'b0;
    tag_error_pulse = 1'b0;
    access(1'b0, 8'h03, 32'd0);
  endtask

  task automatic saturate_counts();
    @(negedge clk_core);
    drop_pulse = 1'b1;
    tag_error_pulse = 1'b1;
    repeat (65540) @(negedge clk_core);
    drop_pulse = 1'b0;
    tag_error_pulse = 1'b0;
    drops_model = 65535;
    tag_model = 65535;
    access(1'b0, 8'h03, 32'd0);
  endtask

  // Outputs against the model, once the last write has landed
  task automatic check_outputs();
    @(negedge clk_core);
    for (int decoder = 0; decoder < DECODER_COUNT; decoder++) begin
      logic [7:0] base;
      base = 8'(16 * (decoder + 1));
      if ({bind_column[decoder], bind_source[decoder], bind_enable[decoder]} != model[base][5:0]
          || cfg_width[decoder] != model[base + 1][10:0]
          || {cfg_init_qp[decoder], cfg_target[decoder]} != {model[base + 2][11:8], model[base + 2][5:0]}
          || cfg_scale[decoder] != model[base + 3][1:0]
          || cfg_wbase[decoder] != model[base + 4][31:4]
          || cfg_wstride[decoder] != model[base + 5][23:4]) begin
        $display("ERROR decoder %0d outputs differ from its registers at %0t", decoder, $time);
        errors++;
      end
    end
  endtask

  task automatic clear_model();
    for (int index = 0; index < 256; index++) begin
      model[index] = 32'd0;
    end
    drops_model = 0;
    tag_model = 0;
  endtask

  // The flag's clear is high exactly in the cycle that a read of 0x06 is
  // performed, the cycle after the request
  logic clear_due = 1'b0;
  int   clears = 0;
  int   error_reads = 0;

  always @(posedge clk_core) begin
    clear_due <= rst_n && req_valid && !req_write && req_address == 8'h06;
    if (rst_n && req_valid && !req_write && req_address == 8'h06) begin
      error_reads++;
    end
  end

  always @(negedge clk_core) begin
    if (error_clear !== (clear_due && rst_n)) begin
      $display("ERROR error_clear is %b, expected %b at %0t", error_clear, clear_due && rst_n, $time);
      errors++;
    end
    if (error_clear === 1'b1) begin
      clears++;
    end
  end

  // Status inputs move at random
  always @(posedge clk_core) begin
    parser_clock_on <= $urandom;
    output_clock_on <= $urandom;
    decoder_clock_on <= $urandom;
    axi_error <= $urandom;
    outstanding <= $urandom;
    wake_delay <= $urandom;
    lines_decoded <= {$urandom, $urandom};
    pictures_started <= {$urandom, $urandom};
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < 256; index++) begin
      writable[index] = 32'd0;
    end
    for (int decoder = 0; decoder < DECODER_COUNT; decoder++) begin
      writable[16 * (decoder + 1) + 0] = 32'h0000003F;
      writable[16 * (decoder + 1) + 1] = 32'h000007FF;
      writable[16 * (decoder + 1) + 2] = 32'h00000F3F;
      writable[16 * (decoder + 1) + 3] = 32'h00000003;
      writable[16 * (decoder + 1) + 4] = 32'hFFFFFFF0;
      writable[16 * (decoder + 1) + 5] = 32'h00FFFFF0;
    end
    clear_model();
    req_valid = 1'b0;
    #1;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;

    // Every address read after reset, then random accesses, biased to the map
    for (int address = 0; address < 256; address++) begin
      access(1'b0, 8'(address), 32'd0);
    end
    for (int index = 0; index < 4000; index++) begin
      logic [7:0] address;
      address = ($urandom % 4 == 0) ? 8'($urandom) : 8'(16 * ($urandom % 3) + $urandom % 8);
      access(($urandom % 2) != 0, address, $urandom);
      check_outputs();
    end

    // Back-to-back requests: a read in the cycle after a write sees it
    for (int index = 0; index < 50; index++) begin
      logic [7:0]  address;
      logic [31:0] data;
      address = 8'(16 * (1 + $urandom % 2) + $urandom % 6);
      data = $urandom;
      @(negedge clk_core);
      req_valid = 1'b1;
      req_write = 1'b1;
      req_address = address;
      req_data = data;
      model[address] = (model[address] & ~writable[address]) | (data & writable[address]);
      access(1'b0, address, 32'd0);
    end

    // Counters count each one-cycle pulse and saturate
    for (int index = 0; index < 100000; index++) begin
      @(negedge clk_core);
      drop_pulse = ($urandom % 4) != 0;
      tag_error_pulse = ($urandom % 4) != 0;
      if (drop_pulse && drops_model < 65535) begin
        drops_model++;
      end
      if (tag_error_pulse && tag_model < 65535) begin
        tag_model++;
      end
      if (index % 997 == 0 || index > 99990) begin
        @(negedge clk_core);
        drop_pulse = 1'b0;
        tag_error_pulse = 1'b0;
        access(1'b0, 8'h03, 32'd0);
      end
    end
    @(negedge clk_core);
    drop_pulse = 1'b0;
    tag_error_pulse = 1'b0;
    access(1'b0, 8'h03, 32'd0);
    if (drops_model != 65535 || tag_model != 65535) begin
      $display("ERROR counters did not reach saturation in the test");
      errors++;
    end

    // Clears of saturated counts, an error of each counter in the clear's
    // own cycle, and writes of all ones to 0x03 and 0x05
    clear_cycle(1'b0, 1'b0, 1'b1, 1'b1);
    access(1'b1, 8'h03, 32'hFFFFFFFF);
    access(1'b1, 8'h05, 32'hFFFFFFFF);
    access(1'b0, 8'h03, 32'd0);
    access(1'b0, 8'h05, 32'd0);
    access(1'b0, 8'h05, 32'd0);
    saturate_counts();
    clear_cycle(1'b1, 1'b1, 1'b1, 1'b0);
    saturate_counts();
    clear_cycle(1'b0, 1'b1, 1'b0, 1'b1);
    saturate_counts();
    access(1'b1, 8'h05, 32'hFFFFFFFF);
    access(1'b1, 8'h03, 32'hFFFFFFFF);
    clear_cycle(1'b0, 1'b0, 1'b0, 1'b0);
    access(1'b0, 8'h05, 32'd0);

    // The same below saturation, every combination of the four pulses
    for (int pattern = 0; pattern < 16; pattern++) begin
      for (int index = 0; index < 2 + $urandom % 6; index++) begin
        clear_cycle(1'b1, index % 2 == 0, 1'b0, 1'b0);
      end
      clear_cycle(pattern[0], pattern[1], pattern[2], pattern[3]);
    end

    // The flag's alias: reads with the flag high and low, writes of all ones,
    // and reads of its neighbours back to back with it
    for (int index = 0; index < 200; index++) begin
      logic [7:0] address;
      address = 8'h02 + 8'($urandom % 5);
      access(($urandom % 3) == 0, address, ($urandom % 2) == 0 ? 32'hFFFFFFFF : $urandom);
      @(negedge clk_core);
      req_valid = 1'b1;
      req_write = ($urandom % 3) == 0;
      req_address = 8'h06;
      req_data = 32'hFFFFFFFF;
      access(1'b0, address, 32'd0);
    end
    access(1'b1, 8'h06, 32'hFFFFFFFF);
    access(1'b0, 8'h06, 32'd0);

    // Requests, clears and errors at random in every cycle against a cycle
    // model. A request is captured at the end of its cycle and performed in
    // the next, and errors of that cycle count after its clear.
    begin
      bit          performed_valid;
      bit          performed_write;
      logic [7:0]  performed_address;
      logic [31:0] expected;
      performed_valid = 1'b0;
      performed_write = 1'b0;
      performed_address = '0;
      for (int cycle = 0; cycle < 40000; cycle++) begin
        bit drop;
        bit tag;
        bit clear;
        int read_odds;
        read_odds = (cycle / 5000) % 2 == 0 ? 2 : 12;
        @(negedge clk_core);
        if (performed_valid && !performed_write) begin
          expected = expected_value(performed_address);
          reads++;
          if (!rsp_valid || rsp_data != expected) begin
            $display("ERROR read %02h gave %h (valid %b), expected %h at %0t", performed_address, rsp_data,
                     rsp_valid, expected, $time);
            errors++;
          end
        end
        drop = ($urandom % 3) != 0;
        tag = ($urandom % 3) == 0;
        drop_pulse = drop;
        tag_error_pulse = tag;
        clear = performed_valid && !performed_write && performed_address == 8'h05;
        drops_model = clear ? int'(drop) : saturating(drops_model, drop);
        tag_model = clear ? int'(tag) : saturating(tag_model, tag);
        req_valid = ($urandom % read_odds) == 0;
        req_write = ($urandom % 4) == 0;
        case ($urandom % 8)
          0, 1, 2, 3: req_address = 8'h05;
          4, 5: req_address = 8'h03;
          6: req_address = 8'h06;
          default: req_address = 8'h02;
        endcase
        req_data = ($urandom % 2) == 0 ? 32'hFFFFFFFF : $urandom;
        performed_valid = req_valid;
        performed_write = req_write;
        performed_address = req_address;
      end
      @(negedge clk_core);
      req_valid = 1'b0;
      drop_pulse = 1'b0;
      tag_error_pulse = 1'b0;
      if (performed_valid && !performed_write && performed_address == 8'h05) begin
        drops_model = 0;
        tag_model = 0;
      end
      access(1'b0, 8'h03, 32'd0);
      access(1'b0, 8'h01, 32'd0);
    end

    // Reset clears the map
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    clear_model();
    for (int address = 0; address < 256; address++) begin
      access(1'b0, 8'(address), 32'd0);
    end
    check_outputs();

    if (clears != error_reads || clears < 500) begin
      $display("ERROR %0d clears of the AXI error flag for %0d reads of 0x06", clears, error_reads);
      errors++;
    end

    $display("config_registers: %0d reads checked, %0d of them of 0x06, %0d errors", reads, error_reads, errors);
    if (errors != 0) begin
      $fatal(1, "config_registers FAIL");
    end
    $display("config_registers PASS");
    $finish;
  end

endmodule
