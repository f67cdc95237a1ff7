// One component lane of the decoder core, over three pipeline stages. The
// extract stage cuts the three residuals from the unit's field, and the
// prepare stage dequantizes them and turns the upper pixels into the limits
// that the median predictor compares the left pixel against. The loop stage
// then needs only adders and comparators on the left pixel, so the path from
// the left pixel back to itself is one adder, one clamp and two selects.
module reconstruction #(
  parameter int  LANE = 0,
  localparam int WIDTH = (LANE == 0) ? 8 : 9,
  localparam int SIZE_MAX = (LANE == 0) ? 9 : 10,
  localparam int FIELD_BITS = 3 * SIZE_MAX
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   extract_load,
  input  logic [FIELD_BITS-1:0]  field,
  input  logic [3:0]             size,

  input  logic                   prepare_load,
  input  logic                   line_zero,
  input  logic [3:0]             qlevel,
  input  logic [WIDTH-1:0]       above [3],
  input  logic [WIDTH-1:0]       corner,

  input  logic                   picture_start,
  input  logic                   update,
  input  logic                   first,
  input  logic                   last,
  input  logic                   mode_bp,
  input  logic                   mode_ich,
  input  logic [2:0]             bp_vector,
  input  logic [WIDTH-1:0]       ich_value [3],
  output logic [WIDTH-1:0]       pixel [3]
);

  localparam int SW = WIDTH + 2;
  localparam int MAXIMUM = (1 << WIDTH) - 1;
  localparam int MIDPOINT = 1 << (WIDTH - 1);

  // Extract stage
  logic signed [SIZE_MAX-1:0] residual [3];

  always_ff @(posedge clk) begin
    if (extract_load) begin
      for (int i = 0; i < 3; i++) begin
        logic [FIELD_BITS-1:0] aligned;
        logic [SIZE_MAX-1:0]   top;
        aligned = field << (i * int'(size));
        top = aligned[FIELD_BITS-1 -: SIZE_MAX];
        if (size == 4'd0) begin
          residual[i] <= '0;
        end else begin
          residual[i] <= $signed(top) >>> (SIZE_MAX - int'(size));
        end
      end
    end
  end

  // Dequantize, saturating at one past the lane maximum
  logic signed [SW-1:0] scaled [3];
  logic [SIZE_MAX-1:0]  overflow_mask;

  always_comb begin
    for (int j = 0; j < SIZE_MAX; j++) begin
      overflow_mask[j] = (j + int'(qlevel) >= WIDTH);
    end
    for (int i = 0; i < 3; i++) begin
      logic signed [SIZE_MAX+8:0] product;
      logic                       positive_over;
      logic                       negative_over;
      product = (SIZE_MAX + 9)'(residual[i]) <<< qlevel;
      positive_over = !residual[i][SIZE_MAX-1] && |(residual[i] & overflow_mask);
      negative_over = residual[i][SIZE_MAX-1] && |(~residual[i] & overflow_mask);
      if (positive_over) begin
        scaled[i] = SW'(MAXIMUM + 1);
      end else if (negative_over) begin
        scaled[i] = -SW'(MAXIMUM + 1);
      end else begin
        scaled[i] = product[SW-1:0];
      end
    end
  end

  // A rising gradient can only be cut by the largest upper pixel so far and a
  // falling one by the smallest, so each pixel keeps that one limit, the
  // limit less the gradient, and the limit already dequantized. On a
  // picture's first line the limit is 0, so the left pixel always wins.
  logic signed [SW-1:0] gradient [3];
  logic signed [SW-1:0] cross_01;
  logic signed [SW-1:0] cross_02;
  logic signed [SW-1:0] cross_12;
  logic                 order_01;
  logic                 order_02;
  logic                 order_12;
  logic [WIDTH-1:0]     limit_next [3];
  logic signed [SW-1:0] limit_gap_next [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      gradient[i] = line_zero ? '0 : SW'(above[i]) - SW'(corner);
    end
    cross_01 = SW'(above[0]) - SW'(above[1]) + SW'(corner);
    cross_02 = SW'(above[0]) - SW'(above[2]) + SW'(corner);
    cross_12 = SW'(above[1]) - SW'(above[2]) + SW'(corner);
    order_01 = (above[0] <= above[1]);
    order_02 = (above[0] <= above[2]);
    order_12 = (above[1] <= above[2]);

    limit_next[0] = above[0];
    limit_gap_next[0] = SW'(corner);

    if (order_01 == gradient[1][SW-1]) begin
      limit_next[1] = above[0];
      limit_gap_next[1] = cross_01;
    end else begin
      limit_next[1] = above[1];
      limit_gap_next[1] = SW'(corner);
    end

    if (gradient[2][SW-1]) begin
      if (order_01 && order_02) begin
        limit_next[2] = above[0];
        limit_gap_next[2] = cross_02;
      end else if (!order_01 && order_12) begin
        limit_next[2] = above[1];
        limit_gap_next[2] = cross_12;
      end else begin
        limit_next[2] = above[2];
        limit_gap_next[2] = SW'(corner);
      end
    end else begin
      if (!order_01 && !order_02) begin
        limit_next[2] = above[0];
        limit_gap_next[2] = cross_02;
      end else if (order_01 && !order_12) begin
        limit_next[2] = above[1];
        limit_gap_next[2] = cross_12;
      end else begin
        limit_next[2] = above[2];
        limit_gap_next[2] = SW'(corner);
      end
    end
  end

  function automatic logic [WIDTH-1:0] clamp_sum(input logic signed [SW:0] value);
    if (value < 0) begin
      return '0;
    end else if (value > (SW + 1)'(MAXIMUM)) begin
      return WIDTH'(MAXIMUM);
    end else begin
      return value[WIDTH-1:0];
    end
  endfunction

  logic signed [SW-1:0] scaled_q [3];
  logic signed [SW-1:0] gradient_scaled [3];
  logic [WIDTH-1:0]     limit [3];
  logic signed [SW-1:0] limit_gap [3];
  logic [WIDTH-1:0]     from_limit [3];
  logic                 falling [3];

  always_ff @(posedge clk) begin
    if (prepare_load) begin
      for (int i = 0; i < 3; i++) begin
        scaled_q[i] <= scaled[i];
        gradient_scaled[i] <= gradient[i] + scaled[i];
        limit[i] <= line_zero ? '0 : limit_next[i];
        limit_gap[i] <= limit_gap_next[i];
        from_limit[i] <= clamp_sum((SW + 1)'({2'b00, limit_next[i]}) + (SW + 1)'(scaled[i]));
        falling[i] <= gradient[i][SW-1];
      end
    end
  end

  // Loop stage state
  logic [WIDTH-1:0] left;
  logic [WIDTH-1:0] line_first;
  logic [WIDTH-1:0] recent [10];
  logic [3:0]       recent_valid;

  function automatic logic [1:0] group_back(input logic [3:0] distance);
    if (distance < 4'd3) begin
      return 2'd0;
    end else if (distance < 4'd6) begin
      return 2'd1;
    end else if (distance < 4'd9) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  function automatic logic [WIDTH-1:0] recent_pixel(input logic [3:0] distance);
    logic [WIDTH-1:0] value;
    value = recent[9];
    for (int f = 0; f < 9; f++) begin
      if (distance == 4'(f)) begin
        value = recent[f];
      end
    end
    return value;
  endfunction

  // The median is the left pixel, the limit, or left plus gradient
  logic signed [SW:0] left_wide;

  assign left_wide = (SW + 1)'({2'b00, left});

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [WIDTH-1:0] from_left;
      logic [WIDTH-1:0] from_gradient;
      logic [WIDTH-1:0] from_block;
      logic [WIDTH-1:0] median;
      logic [WIDTH-1:0] block;
      logic             left_holds;
      logic             limit_holds;
      logic [3:0]       distance;

      from_left = clamp_sum(left_wide + (SW + 1)'(scaled_q[i]));
      from_gradient = clamp_sum(left_wide + (SW + 1)'(gradient_scaled[i]));

      if (falling[i]) begin
        left_holds = (left <= limit[i]);
        limit_holds = (left_wide < (SW + 1)'(limit_gap[i]));
      end else begin
        left_holds = (left >= limit[i]);
        limit_holds = (left_wide > (SW + 1)'(limit_gap[i]));
      end
      if (left_holds) begin
        median = from_left;
      end else if (limit_holds) begin
        median = from_limit[i];
      end else begin
        median = from_gradient;
      end

      // Block prediction reads the pixel bp_vector + 3 places back
      distance = 4'(bp_vector) + 4'(2 - i);
      block = recent_valid[group_back(distance)] ? recent_pixel(distance) : WIDTH'(MIDPOINT);
      from_block = clamp_sum((SW + 1)'({2'b00, block}) + (SW + 1)'(scaled_q[i]));

      if (mode_ich) begin
        pixel[i] = ich_value[i];
      end else if (mode_bp) begin
        pixel[i] = from_block;
      end else begin
        pixel[i] = median;
      end
    end
  end

  // Loop stage update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= WIDTH'(MIDPOINT);
      recent_valid <= '0;
    end else if (picture_start) begin
      left <= WIDTH'(MIDPOINT);
      recent_valid <= '0;
    end else if (update) begin
      if (!last) begin
        left <= pixel[2];
      end else if (first) begin
        left <= pixel[0];
      end else begin
        left <= line_first;
      end
      if (last) begin
        recent_valid <= '0;
      end else begin
        recent_valid <= {recent_valid[2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      if (first) begin
        line_first <= pixel[0];
      end
      recent[0] <= pixel[2];
      recent[1] <= pixel[1];
      recent[2] <= pixel[0];
      for (int f = 3; f < 10; f++) begin
        recent[f] <= recent[f - 3];
      end
    end
  end

endmodule
