// Stream crossing from clk_rx to the parser, eight beats deep
module stream_fifo (
  input  logic         scan_en,

  input  logic         clk_rx,
  input  logic         rx_rst_n,
  input  logic         rx_hold,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tid,
  input  logic [0:0]   s_axis_tuser,

  input  logic         clk_core,
  input  logic         clk_parser,
  input  logic         core_rst_n,
  input  logic         core_hold,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,
  output logic [3:0]   out_id,
  output logic         out_first,
  output logic         not_empty
);

  localparam int BEAT_WIDTH = 150;

  logic [3:0]            write_pointer;
  logic [3:0]            write_pointer_next;
  logic [3:0]            write_gray;
  logic [3:0]            write_gray_next;
  logic [3:0]            write_gray_synced;
  logic [3:0]            read_pointer;
  logic [3:0]            read_pointer_next;
  logic [3:0]            read_gray;
  logic [3:0]            read_gray_synced;
  logic                  write_accept;
  logic                  ready_q;
  logic [BEAT_WIDTH-1:0] write_beat;
  logic [BEAT_WIDTH-1:0] read_beat;
  logic [BEAT_WIDTH-1:0] storage [8];

  // Write side on clk_rx
  assign write_accept = s_axis_tvalid & s_axis_tready;
  assign write_pointer_next = write_pointer + 4'(write_accept);
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
  assign write_beat = {s_axis_tuser, s_axis_tid, s_axis_tlast, s_axis_tkeep, s_axis_tdata};

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  // tready comes from flops on clk_rx, so the port only changes at its
  // edges. The hold is the rx side's own view of its reset pin, which stops
  // the write half before the core's flag closes the read half.
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (write_gray_next != {~read_gray_synced[3:2], read_gray_synced[1:0]});
    end
  end

  assign s_axis_tready = ready_q & ~rx_hold;

  // Beat storage, one gated clock per entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] entry_beat;

    clock_gate u_gate (
      .clk         (clk_rx),
      .enable      (write_accept && (write_pointer[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= write_beat;
    end

    assign storage[entry] = entry_beat;
  end

  // Pointer synchronizers. The write pointer is synchronized on the ungated
  // clock so that a waiting beat can start the parser clock.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    sync_cell u_read_to_rx (
      .clk   (clk_rx),
      .rst_n (rx_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );

    sync_cell u_write_to_core (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  // Read side on the parser clock
  assign not_empty = (read_gray != write_gray_synced);
  assign out_valid = not_empty & ~core_hold;
  assign read_beat = storage[read_pointer[2:0]];
  assign out_data = read_beat[127:0];
  assign out_keep = read_beat[143:128];
  assign out_last = read_beat[144];
  assign out_id = read_beat[148:145];
  assign out_first = read_beat[149];
  assign read_pointer_next = read_pointer + 4'(out_valid & out_ready);

  always_ff @(posedge clk_parser or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
