// Read side of the three line stores and the window of previous-line groups
// in the decoder core. A line's reads start once the previous line's last
// write has been presented, run ahead of the parser as far as the window has
// room, and land two cycles after their address in a small FIFO whose head
// register feeds the prepare stage.
module line_window #(
  parameter int DEPTH = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_start,
  input  logic        line_zero,
  input  logic [10:0] width,
  input  logic        writes_clear,

  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_luma,
  input  logic [31:0] read_co,
  input  logic [31:0] read_cg,
  output logic        reads_idle,

  input  logic        step,
  output logic        upper_ready,
  input  logic        pop,
  input  logic        pop_last,
  output logic [7:0]  above_luma [3],
  output logic [8:0]  above_co [3],
  output logic [8:0]  above_cg [3],
  output logic [7:0]  corner_luma,
  output logic [8:0]  corner_co,
  output logic [8:0]  corner_cg
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  needs_reads;
  logic                  started;
  logic [8:0]            next_address;
  logic [10:0]           read_position;
  logic                  macro_valid;
  logic                  data_valid;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] credit;
  logic                  first_pop;
  logic [25:0]           corner;

  // Read issue
  logic [1:0] in_flight;
  logic       issue;

  assign in_flight = 2'(read_enable) + 2'(macro_valid) + 2'(data_valid);
  assign reads_idle = !needs_reads || !started || (read_position >= width);
  assign issue = !line_start && needs_reads && started && (read_position < width)
              && (int'(count) + int'(in_flight) < DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      needs_reads <= 1'b0;
      started <= 1'b0;
      next_address <= '0;
      read_position <= '0;
      read_enable <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (line_start) begin
        needs_reads <= !line_zero;
        started <= 1'b0;
        next_address <= '0;
        read_position <= '0;
      end else begin
        if (writes_clear) begin
          started <= 1'b1;
        end
        if (issue) begin
          next_address <= next_address + 9'd1;
          read_position <= read_position + 11'd3;
        end
      end
      read_enable <= issue;
      macro_valid <= read_enable;
      data_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= next_address;
    end
  end

  // The head group sits in a register and the rest in storage that is only
  // written, so a pop moves one group instead of every entry
  localparam int STORED = DEPTH - 1;

  logic [77:0] arriving;
  logic [77:0] head;
  logic [77:0] stored [STORED];
  logic [2:0]  store_write;
  logic [2:0]  store_read;
  logic        head_valid;
  logic        stored_any;
  logic        to_head;

  assign arriving = {read_luma[23:0], read_co[26:0], read_cg[26:0]};
  assign head_valid = (count != 0);
  assign stored_any = (count > 1);
  assign to_head = data_valid && (!head_valid || (pop && !stored_any));

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(STORED - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [77:0] stored_entry(input logic [2:0] slot);
    logic [77:0] value;
    value = stored[STORED - 1];
    for (int e = 0; e < STORED - 1; e++) begin
      if (slot == 3'(e)) begin
        value = stored[e];
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      credit <= '0;
      first_pop <= 1'b1;
      store_write <= '0;
      store_read <= '0;
    end else begin
      if (line_start) begin
        credit <= '0;
      end else begin
        credit <= credit + COUNT_BITS'(data_valid) - COUNT_BITS'(step && needs_reads);
      end
      if (pop) begin
        first_pop <= pop_last;
      end
      count <= count + COUNT_BITS'(data_valid) - COUNT_BITS'(pop);
      if (data_valid && !to_head) begin
        store_write <= next_slot(store_write);
      end
      if (pop && stored_any) begin
        store_read <= next_slot(store_read);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_head) begin
      head <= arriving;
    end else if (pop && stored_any) begin
      head <= stored_entry(store_read);
    end
    if (data_valid && !to_head) begin
      stored[store_write] <= arriving;
    end
    if (pop) begin
      corner <= {head[77:70], head[53:45], head[26:18]};
    end
  end

  // Head group and the corner pixel before it
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      above_luma[i] = head[54 + 8 * i +: 8];
      above_co[i] = head[27 + 9 * i +: 9];
      above_cg[i] = head[9 * i +: 9];
    end
    if (first_pop) begin
      corner_luma = above_luma[0];
      corner_co = above_co[0];
      corner_cg = above_cg[0];
    end else begin
      corner_luma = corner[25:18];
      corner_co = corner[17:9];
      corner_cg = corner[8:0];
    end
  end

  assign upper_ready = !needs_reads || (credit != 0);

endmodule
