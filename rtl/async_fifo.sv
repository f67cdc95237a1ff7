// Dual-clock FIFO with Gray-coded pointers and gated flop storage
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] full_gray;
  logic                     write_accept;
  logic                     read_accept;
  logic [WIDTH-1:0]         storage [DEPTH];

  // Write side
  assign write_accept = wr_valid & wr_ready;
  assign write_pointer_next = write_pointer + POINTER_WIDTH'(write_accept);
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  // Ready is registered from the pointer after this edge and the read
  // pointer seen before it. Reads only add room, so the flag is safe, and it
  // stays low through reset and the first edge after.
  assign full_gray = {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_synced[POINTER_WIDTH-3:0]};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= (write_gray_next != full_gray);
    end
  end

  // Storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write_accept && (write_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign storage[entry] = entry_data;
  end

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_sync
    sync_cell u_read_to_write (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );

    sync_cell u_write_to_read (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  // Read side
  assign rd_valid = (read_gray != write_gray_synced);
  assign rd_data = storage[read_pointer[DEPTH_LOG2-1:0]];
  assign read_accept = rd_valid & rd_ready;
  assign read_pointer_next = read_pointer + POINTER_WIDTH'(read_accept);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
