// Register file on the ungated core clock. Each request from the ring is
// captured in one cycle and performed in the next: a write opens the leaf
// clock gate of its register, and a read pushes the register's value back
// to the ring node. Every register written by the ring, and each status
// counter, sits behind its own gate, so the file draws no clock power while
// the ring is quiet. A read of STATUS_DROPS_RC (0x05) returns the status
// counts and zeroes them in the cycle that it is performed; an error counted
// in that same cycle sets its field to 1. A read of ERROR_RC (0x06) returns
// the AXI error flag and clears it in the same way, through error_clear.
module config_registers #(
  parameter int DECODER_COUNT = 2
) (
  input  logic                           clk_core,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic                           req_write,
  input  logic [7:0]                     req_address,
  input  logic [31:0]                    req_data,
  output logic                           rsp_valid,
  output logic [31:0]                    rsp_data,

  output logic [DECODER_COUNT-1:0]       bind_enable,
  output logic [DECODER_COUNT-1:0][3:0]  bind_source,
  output logic [DECODER_COUNT-1:0]       bind_column,
  output logic [DECODER_COUNT-1:0][10:0] cfg_width,
  output logic [DECODER_COUNT-1:0][5:0]  cfg_target,
  output logic [DECODER_COUNT-1:0][3:0]  cfg_init_qp,
  output logic [DECODER_COUNT-1:0][1:0]  cfg_scale,
  output logic [DECODER_COUNT-1:0][27:0] cfg_wbase,
  output logic [DECODER_COUNT-1:0][19:0] cfg_wstride,

  input  logic                           drop_pulse,
  input  logic                           tag_error_pulse,
  input  logic                           parser_clock_on,
  input  logic                           output_clock_on,
  input  logic [DECODER_COUNT-1:0]       decoder_clock_on,
  input  logic                           axi_error,
  output logic                           error_clear,
  input  logic [7:0]                     outstanding,
  input  logic [DECODER_COUNT-1:0][7:0]  wake_delay,
  input  logic [DECODER_COUNT-1:0][15:0] lines_decoded,
  input  logic [DECODER_COUNT-1:0][15:0] pictures_started
);

  localparam logic [31:0] ID_VALUE = 32'h44534344;
  localparam logic [7:0]  VERSION = 8'd3;

  assign req_ready = 1'b1;

  // Request capture, clocked only when a request arrives
  logic        capture_clk;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        write_valid;

  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= req_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    access_write <= req_write;
    access_address <= req_address;
    access_data <= req_data;
  end

  assign write_valid = access_valid && access_write;

  // Read-to-clear of the status counts, decoded from the captured read
  logic read_clear;
  assign read_clear = access_valid && !access_write && (access_address == 8'h05);

  // Read-to-clear of the AXI error flag, which the write master holds
  assign error_clear = access_valid && !access_write && (access_address == 8'h06);

  // Status counters
  logic        drop_clk;
  logic        tag_clk;
  logic [15:0] drop_count;
  logic [15:0] tag_error_count;

  clock_gate u_drop_gate (
    .clk         (clk_core),
    .enable      ((drop_pulse && (drop_count != 16'hFFFF)) || read_clear),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  clock_gate u_tag_gate (
    .clk         (clk_core),
    .enable      ((tag_error_pulse && (tag_error_count != 16'hFFFF)) || read_clear),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= read_clear ? {15'd0, drop_pulse} : drop_count + 16'd1;
    end
  end

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_error_count <= '0;
    end else begin
      tag_error_count <= read_clear ? {15'd0, tag_error_pulse} : tag_error_count + 16'd1;
    end
  end

  // A clear and an error in the same cycle leave the field at 1. The ports
  // cannot aim an error at the clear's cycle, so the cover points show that
  // a sweep of reads across a train of errors reached it.
  clear_drop_rule : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
                                     read_clear && drop_pulse |=> drop_count == 16'd1);
  clear_tag_rule : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
                                    read_clear && tag_error_pulse |=> tag_error_count == 16'd1);
  clear_drop_same_cycle : cover property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
                                          read_clear && drop_pulse);
  clear_tag_same_cycle : cover property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
                                         read_clear && tag_error_pulse);

  // Global registers
  logic [31:0] global_read;
  logic [7:0]  status_clocks;
  logic [15:0] wake_field;

  always_comb begin
    status_clocks = '0;
    status_clocks[0] = parser_clock_on;
    status_clocks[1] = output_clock_on;
    status_clocks[4] = axi_error;
    wake_field = '0;
    for (int decoder = 0; decoder < DECODER_COUNT; decoder++) begin
      status_clocks[2 + decoder] = decoder_clock_on[decoder];
      wake_field[8 * decoder +: 8] = wake_delay[decoder];
    end
  end

  always_comb begin
    case (access_address)
      8'h00: global_read = ID_VALUE;
      8'h01: global_read = {16'd0, 8'(DECODER_COUNT), VERSION};
      8'h02: global_read = {16'd0, outstanding, status_clocks};
      8'h03, 8'h05: global_read = {tag_error_count, drop_count};
      8'h04: global_read = {16'd0, wake_field};
      8'h06: global_read = {27'd0, axi_error, 4'd0};
      default: global_read = '0;
    endcase
  end

  // Decoder blocks at 0x10 and 0x20
  logic [DECODER_COUNT-1:0][31:0] decoder_read;

  for (genvar decoder = 0; decoder < DECODER_COUNT; decoder++) begin : g_decoder
    logic       block_hit;
    logic [5:0] write_here;
    logic [5:0] register_clk;

    assign block_hit = write_valid && (access_address[7:4] == 4'(decoder + 1));

    // BIND, SLICE, RATE, SCALE, WBASE, WSTRIDE
    for (genvar register = 0; register < 6; register++) begin : g_gate
      assign write_here[register] = block_hit && (access_address[3:0] == 4'(register));

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      (write_here[register]),
        .test_enable (scan_en),
        .gated_clk   (register_clk[register])
      );
    end

    logic [5:0]  bind_value;
    logic [10:0] width_value;
    logic [9:0]  rate_value;
    logic [1:0]  scale_value;
    logic [27:0] wbase_value;
    logic [19:0] wstride_value;

    always_ff @(posedge register_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        bind_value <= '0;
      end else begin
        bind_value <= access_data[5:0];
      end
    end

    always_ff @(posedge register_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        width_value <= '0;
      end else begin
        width_value <= access_data[10:0];
      end
    end

    always_ff @(posedge register_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        rate_value <= '0;
      end else begin
        rate_value <= {access_data[11:8], access_data[5:0]};
      end
    end

    always_ff @(posedge register_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        scale_value <= '0;
      end else begin
        scale_value <= access_data[1:0];
      end
    end

    always_ff @(posedge register_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        wbase_value <= '0;
      end else begin
        wbase_value <= access_data[31:4];
      end
    end

    always_ff @(posedge register_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        wstride_value <= '0;
      end else begin
        wstride_value <= access_data[23:4];
      end
    end

    assign bind_enable[decoder] = bind_value[0];
    assign bind_source[decoder] = bind_value[4:1];
    assign bind_column[decoder] = bind_value[5];
    assign cfg_width[decoder] = width_value;
    assign cfg_target[decoder] = rate_value[5:0];
    assign cfg_init_qp[decoder] = rate_value[9:6];
    assign cfg_scale[decoder] = scale_value;
    assign cfg_wbase[decoder] = wbase_value;
    assign cfg_wstride[decoder] = wstride_value;

    always_comb begin
      case (access_address[3:0])
        4'h0: decoder_read[decoder] = {26'd0, bind_value};
        4'h1: decoder_read[decoder] = {21'd0, width_value};
        4'h2: decoder_read[decoder] = {20'd0, rate_value[9:6], 2'd0, rate_value[5:0]};
        4'h3: decoder_read[decoder] = {30'd0, scale_value};
        4'h4: decoder_read[decoder] = {wbase_value, 4'd0};
        4'h5: decoder_read[decoder] = {8'd0, wstride_value, 4'd0};
        4'h6: decoder_read[decoder] = {pictures_started[decoder], lines_decoded[decoder]};
        default: decoder_read[decoder] = '0;
      endcase
    end
  end

  // Read data back to the ring
  logic [31:0] read_value;

  always_comb begin
    read_value = global_read;
    for (int decoder = 0; decoder < DECODER_COUNT; decoder++) begin
      if (access_address[7:4] == 4'(decoder + 1)) begin
        read_value = decoder_read[decoder];
      end
    end
  end

  assign rsp_valid = access_valid && !access_write;
  assign rsp_data = read_value;

endmodule
