// One scaler lane keeps every v-th line and averages runs of h pixels. Each
// group takes one to three slots: the scaled pixels it completes (A, then B)
// and a flush at the end of a kept line. A scaled pixel waits in a pending
// register until the next one or the flush shows whether it ends the line,
// because the last group of a line may complete no pixel.
module scaler_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [71:0] pix_data,
  input  logic [2:0]  pix_mask,
  input  logic        pix_line_end,
  input  logic [10:0] pix_line,
  input  logic [1:0]  pic_scale,
  input  logic [27:0] pic_wbase,
  input  logic [19:0] pic_wstride,

  output logic        sp_valid,
  input  logic        sp_ready,
  output logic [23:0] sp_pixel,
  output logic        sp_line_end,
  output logic [10:0] sp_line,
  output logic [27:0] sp_wbase,
  output logic [19:0] sp_wstride,

  output logic        busy
);

  typedef struct packed {
    logic [71:0] pixels;
    logic [2:0]  mask;
    logic        line_end;
    logic        kept;
    logic [9:0]  scaled_line;
    logic        by_four;
    logic [27:0] wbase;
    logic [19:0] wstride;
  } group_t;

  // Incoming group
  group_t incoming;

  always_comb begin
    incoming.pixels = pix_data;
    incoming.mask = pix_mask;
    incoming.line_end = pix_line_end;
    incoming.by_four = pic_scale[0];
    incoming.wbase = pic_wbase;
    incoming.wstride = pic_wstride;
    if (pic_scale[1]) begin
      incoming.kept = (pix_line[1:0] == 2'd0);
      incoming.scaled_line = {1'b0, pix_line[10:2]};
    end else begin
      incoming.kept = ~pix_line[0];
      incoming.scaled_line = pix_line[10:1];
    end
  end

  // Head group
  logic   head_valid;
  group_t head;
  logic   pop;

  assign pix_ready = ~head_valid | pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pix_ready) begin
      head_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_ready && pix_valid) begin
      head <= incoming;
    end
  end

  // Run position of each pixel of the head group
  logic [1:0]       run_count;
  logic [2:0][9:0]  run_sum;
  logic [2:0][2:0]  position;
  logic [2:0]       total;
  logic [2:0]       boundary;
  logic             has_a;
  logic             has_b;
  logic             has_flush;
  logic [2:0]       take_a;
  logic [2:0]       take_b;
  logic [2:0]       take_left;
  logic [1:0]       next_count;

  always_comb begin
    total = 3'(run_count) + 3'(head.mask[0]) + 3'(head.mask[1]) + 3'(head.mask[2]);
    has_a = head.kept & (head.by_four ? (total >= 3'd4) : (total >= 3'd2));
    has_b = head.kept & ~head.by_four & (total >= 3'd4);
    has_flush = head.kept & head.line_end;

    if (has_b) begin
      boundary = 3'd4;
    end else if (has_a) begin
      boundary = head.by_four ? 3'd4 : 3'd2;
    end else begin
      boundary = 3'd0;
    end
    next_count = 2'(total - boundary);

    for (int i = 0; i < 3; i++) begin
      position[i] = 3'(run_count) + 3'(i);
      take_a[i] = head.mask[i] & (head.by_four ? (position[i] < 3'd4) : (position[i] < 3'd2));
      take_b[i] = head.mask[i] & ~head.by_four & (position[i] >= 3'd2) & (position[i] < 3'd4);
      take_left[i] = head.mask[i] & (position[i] >= boundary);
    end
  end

  // Slots of the head group
  logic [1:0] slot;
  logic       slot_a;
  logic       slot_b;
  logic       slot_flush;
  logic       last_slot;
  logic       out_free;
  logic       step;
  logic       new_pixel;
  logic       flush;
  logic       out_load;
  logic       pend_valid;
  logic [23:0] pend_pixel;

  always_comb begin
    slot_a = 1'b0;
    slot_b = 1'b0;
    slot_flush = 1'b0;
    case (slot)
      2'd0: begin
        slot_a = has_a;
        slot_flush = ~has_a & has_flush;
      end
      2'd1: begin
        slot_b = has_b;
        slot_flush = ~has_b;
      end
      default: begin
        slot_flush = 1'b1;
      end
    endcase

    if (slot_a) begin
      last_slot = ~has_b & ~has_flush;
    end else if (slot_b) begin
      last_slot = ~has_flush;
    end else begin
      last_slot = 1'b1;
    end
  end

  assign out_free = ~sp_valid | sp_ready;
  assign step = head_valid & out_free;
  assign pop = step & last_slot;
  assign new_pixel = step & (slot_a | slot_b);
  assign flush = step & slot_flush;
  assign out_load = (new_pixel | flush) & pend_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (pop) begin
      slot <= 2'd0;
    end else if (step) begin
      slot <= slot + 2'd1;
    end
  end

  // Averages and the carried run
  logic [2:0][9:0] out_sum;
  logic [2:0][9:0] next_sum;
  logic [23:0]     out_pixel;
  logic [2:0]      take;

  assign take = slot_b ? take_b : take_a;

  always_comb begin
    for (int colour = 0; colour < 3; colour++) begin
      out_sum[colour] = (slot_b ? 10'd0 : run_sum[colour])
                      + (head.by_four ? 10'd2 : 10'd1)
                      + (take[0] ? 10'(head.pixels[8 * colour +: 8]) : 10'd0)
                      + (take[1] ? 10'(head.pixels[24 + 8 * colour +: 8]) : 10'd0)
                      + (take[2] ? 10'(head.pixels[48 + 8 * colour +: 8]) : 10'd0);
      next_sum[colour] = (has_a ? 10'd0 : run_sum[colour])
                       + (take_left[0] ? 10'(head.pixels[8 * colour +: 8]) : 10'd0)
                       + (take_left[1] ? 10'(head.pixels[24 + 8 * colour +: 8]) : 10'd0)
                       + (take_left[2] ? 10'(head.pixels[48 + 8 * colour +: 8]) : 10'd0);
      out_pixel[8 * colour +: 8] = head.by_four ? out_sum[colour][9:2] : out_sum[colour][8:1];
    end
  end

  // A run never crosses a line end or a dropped line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= 2'd0;
      run_sum <= '0;
    end else if (pop) begin
      if (head.kept && !head.line_end) begin
        run_count <= next_count;
        run_sum <= next_sum;
      end else begin
        run_count <= 2'd0;
        run_sum <= '0;
      end
    end
  end

  // Pending pixel and output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      sp_valid <= 1'b0;
    end else begin
      if (new_pixel) begin
        pend_valid <= 1'b1;
      end else if (flush) begin
        pend_valid <= 1'b0;
      end
      sp_valid <= out_load | (sp_valid & ~sp_ready);
    end
  end

  // The head group always belongs to the pending pixel's line when it leaves
  always_ff @(posedge clk) begin
    if (new_pixel) begin
      pend_pixel <= out_pixel;
    end
    if (out_load) begin
      sp_pixel <= pend_pixel;
      sp_line_end <= flush;
      sp_line <= {1'b0, head.scaled_line};
      sp_wbase <= head.wbase;
      sp_wstride <= head.wstride;
    end
  end

  assign busy = head_valid | pend_valid | sp_valid;

endmodule
