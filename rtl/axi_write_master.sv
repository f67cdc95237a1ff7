// The AXI4 write master takes burst commands and beats from clk_core through
// two Gray-pointer FIFOs and drives the write channels on clk_mem from output
// flops. A burst's length is queued as its address is loaded, so its beats
// can go out before the slave takes the address. Up to two bursts may be
// loaded ahead of their last beat, and responses are counted into a
// Gray-coded completion count that goes back to clk_core. Once clk_core is
// seen in reset, and until every burst already offered has its response,
// beats are sent with zero strobes in place of the lost data, responses are
// dropped and no command is taken.
// A counted response with an error sends a one-cycle pulse to clk_core, where
// it sets axi_error until the core reset or a clear from the register file.
module axi_write_master (
  input  logic         scan_en,

  input  logic         clk_output,
  input  logic         core_rst_n,
  input  logic         error_rst_n,
  input  logic         core_reset_seen,
  input  logic         clk_core,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_address,
  input  logic [4:0]   cmd_beats,
  input  logic         wd_valid,
  output logic         wd_ready,
  input  logic [127:0] wd_data,
  input  logic [15:0]  wd_strobe,
  input  logic         wd_last,
  output logic [7:0]   completed_count,
  output logic         axi_error,
  input  logic         error_clear,

  input  logic         clk_mem,
  input  logic         mem_rst_n,
  input  logic         mem_port_rst_n,
  input  logic         mem_reset_seen,
  input  logic         core_in_reset_mem,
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
  input  logic [1:0]   m_axi_bresp
);

  // Burst FIFOs; their clk_mem halves also restart with clk_core
  logic         mem_fifo_rst_n;
  logic         command_valid;
  logic         command_ready;
  logic [31:0]  command_data;
  logic         beat_valid;
  logic         beat_ready;
  logic [144:0] beat_data;

  assign mem_fifo_rst_n = mem_rst_n & ~core_in_reset_mem;

  // A side that has seen its own reset pin stops moving its FIFO pointers
  logic command_push_ready;
  logic beat_push_ready;

  assign cmd_ready = command_push_ready & ~core_reset_seen;
  assign wd_ready = beat_push_ready & ~core_reset_seen;

  // Windows are 16-byte aligned, so address bits 3:0 never cross
  assert property (@(posedge clk_output) disable iff (core_rst_n !== 1'b1) cmd_valid |-> cmd_address[3:0] == 4'd0)
    else $error("burst command at %h is not 16-byte aligned", cmd_address);

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) u_command_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_output),
    .wr_rst_n (core_rst_n),
    .wr_valid (cmd_valid & ~core_reset_seen),
    .wr_ready (command_push_ready),
    .wr_data  ({cmd_address[31:4], 4'(cmd_beats - 5'd1)}),
    .rd_clk   (clk_mem),
    .rd_rst_n (mem_fifo_rst_n),
    .rd_valid (command_valid),
    .rd_ready (command_ready),
    .rd_data  (command_data)
  );

  async_fifo #(.WIDTH(145), .DEPTH_LOG2(3)) u_beat_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_output),
    .wr_rst_n (core_rst_n),
    .wr_valid (wd_valid & ~core_reset_seen),
    .wr_ready (beat_push_ready),
    .wr_data  ({wd_last, wd_strobe, wd_data}),
    .rd_clk   (clk_mem),
    .rd_rst_n (mem_fifo_rst_n),
    .rd_valid (beat_valid),
    .rd_ready (beat_ready),
    .rd_data  (beat_data)
  );

  // Bursts addressed and not yet answered
  logic       draining;
  logic [7:0] bursts_open;
  logic       address_taken;
  logic       response_seen;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      draining <= 1'b0;
      bursts_open <= 8'd0;
    end else begin
      draining <= core_in_reset_mem | (draining & ((bursts_open != 8'd0) | m_axi_awvalid));
      bursts_open <= bursts_open + 8'(address_taken) - 8'(response_seen);
    end
  end

  // Write address channel; a new address waits for room in the length queue
  logic [1:0] length_count;
  logic       address_load;

  assign address_taken = m_axi_awvalid & m_axi_awready;
  assign address_load = ~m_axi_awvalid & command_valid & ~draining & ~mem_reset_seen & (length_count != 2'd2);
  assign command_ready = address_load;

  always_ff @(posedge clk_mem or negedge mem_port_rst_n) begin
    if (!mem_port_rst_n) begin
      m_axi_awvalid <= 1'b0;
    end else if (address_load) begin
      m_axi_awvalid <= 1'b1;
    end else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (address_load) begin
      m_axi_awaddr[31:4] <= command_data[31:4];
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      m_axi_awlen[3:0] <= 4'd0;
    end else if (address_load) begin
      m_axi_awlen[3:0] <= command_data[3:0];
    end
  end

  assign m_axi_awaddr[3:0] = 4'd0;
  assign m_axi_awlen[7:4] = 4'd0;

  // Lengths of the bursts whose beats are still to be sent
  logic [3:0] length_entry [2];
  logic       length_write_slot;
  logic       length_read_slot;
  logic [3:0] length;
  logic [3:0] beat_index;
  logic       beat_load;
  logic       last_beat;

  assign length = length_entry[length_read_slot];
  assign last_beat = (beat_index == length);

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      length_count <= 2'd0;
      length_write_slot <= 1'b0;
      length_read_slot <= 1'b0;
      beat_index <= 4'd0;
    end else begin
      length_count <= length_count + 2'(address_load) - 2'(beat_load & last_beat);
      if (address_load) begin
        length_write_slot <= ~length_write_slot;
      end
      if (beat_load) begin
        length_read_slot <= length_read_slot ^ last_beat;
        beat_index <= last_beat ? 4'd0 : beat_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    if (address_load) begin
      length_entry[length_write_slot] <= command_data[3:0];
    end
  end

  // Write data channel; beats lost to a clk_core reset go out with no strobes
  assign beat_load = (~m_axi_wvalid | m_axi_wready) & (length_count != 2'd0) & (draining | beat_valid) & ~mem_reset_seen;
  assign beat_ready = beat_load & ~draining;

  always_ff @(posedge clk_mem or negedge mem_port_rst_n) begin
    if (!mem_port_rst_n) begin
      m_axi_wvalid <= 1'b0;
    end else if (beat_load) begin
      m_axi_wvalid <= 1'b1;
    end else if (m_axi_wready) begin
      m_axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (beat_load) begin
      m_axi_wdata <= draining ? 128'd0 : beat_data[127:0];
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      m_axi_wstrb <= 16'd0;
      m_axi_wlast <= 1'b0;
    end else if (beat_load) begin
      m_axi_wstrb <= draining ? 16'd0 : beat_data[143:128];
      m_axi_wlast <= last_beat;
    end
  end

  assert property (@(posedge clk_mem) disable iff (mem_rst_n !== 1'b1)
                   beat_load && !draining |-> beat_data[144] == last_beat)
    else $error("beat FIFO last flag disagrees with the burst length");

  // Write responses, registered before they are counted
  logic       running;
  logic       response_error;
  logic [7:0] completed_binary;
  logic [7:0] completed_gray;
  logic       error_seen;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      running <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      running <= 1'b1;
      response_seen <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk_mem) begin
    response_error <= m_axi_bresp[1];
  end

  always_ff @(posedge clk_mem or negedge mem_port_rst_n) begin
    if (!mem_port_rst_n) begin
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_bready <= running;
    end
  end

  always_ff @(posedge clk_mem or negedge mem_fifo_rst_n) begin
    if (!mem_fifo_rst_n) begin
      completed_binary <= 8'd0;
      completed_gray <= 8'd0;
    end else if (response_seen && !draining && !mem_reset_seen) begin
      completed_binary <= completed_binary + 8'd1;
      completed_gray <= (completed_binary + 8'd1) ^ ((completed_binary + 8'd1) >> 1);
    end
  end

  // Error pulse, one clk_mem cycle per counted response with an error. The
  // flop keeps its release 1.3 name, because the change reuses it on the
  // routed netlist and the equivalence proofs match registers by name.
  always_ff @(posedge clk_mem or negedge mem_fifo_rst_n) begin
    if (!mem_fifo_rst_n) begin
      error_seen <= 1'b0;
    end else begin
      error_seen <= response_seen && !draining && !mem_reset_seen && response_error;
    end
  end

  // Completion count and error in clk_core
  logic [7:0] gray_synced;
  logic       error_synced;
  logic [7:0] binary_synced;

  for (genvar i = 0; i < 8; i++) begin : g_count_sync
    sync_cell u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (completed_gray[i]),
      .q     (gray_synced[i])
    );
  end

  sync_cell u_error_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (error_seen),
    .q     (error_synced)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      binary_synced[i] = ^(gray_synced >> i);
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      completed_count <= 8'd0;
    end else begin
      completed_count <= binary_synced;
    end
  end

  // The flag is reset by the core reset alone, so it is kept through a
  // memory-port reset. An error that reaches it in a clear's cycle wins.
  always_ff @(posedge clk_core or negedge error_rst_n) begin
    if (!error_rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= error_synced | (axi_error & ~error_clear);
    end
  end

  clear_error_rule : assert property (@(posedge clk_core) disable iff (error_rst_n !== 1'b1)
                                      error_clear && error_synced |=> axi_error);
  clear_error_same_cycle : cover property (@(posedge clk_core) disable iff (error_rst_n !== 1'b1)
                                           error_clear && error_synced);

endmodule
