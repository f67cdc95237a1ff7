// Buffer fullness and QP, updated once per group from the group's coded bits.
// The QP at the output dequantizes the group being updated, and the new value
// applies from the next group.
module rate_control (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              picture_start,
  input  logic [3:0]        init_qp,
  input  logic              update,
  input  logic signed [8:0] delta,
  output logic [3:0]        qp
);

  logic signed [13:0] fullness;

  // Fullness and bucket
  logic signed [14:0] sum;
  logic signed [13:0] fullness_next;
  logic [2:0]         bucket;

  assign sum = 15'(fullness) + 15'(delta);

  always_comb begin
    if (sum < -15'sd8192) begin
      fullness_next = -14'sd8192;
    end else if (sum > 15'sd8191) begin
      fullness_next = 14'sd8191;
    end else begin
      fullness_next = sum[13:0];
    end
  end

  // The bucket saturates long before the fullness does, so it is taken from
  // the unclamped sum to keep the clamp off the QP path.
  always_comb begin
    if (sum < -15'sd256) begin
      bucket = 3'd0;
    end else if (sum > 15'sd255) begin
      bucket = 3'd7;
    end else begin
      bucket = {~sum[8], sum[7:6]};
    end
  end

  // Step, then clamp to every bucket's limits while the bucket is found
  localparam logic [3:0] QP_LOW [8] = '{4'd0, 4'd0, 4'd0, 4'd1, 4'd2, 4'd4, 4'd6, 4'd8};
  localparam logic [3:0] QP_HIGH [8] = '{4'd2, 4'd4, 4'd6, 4'd8, 4'd10, 4'd12, 4'd14, 4'd15};

  logic signed [5:0] qp_stepped;
  logic [3:0]        qp_limited [8];

  always_comb begin
    if (delta > 9'sd8) begin
      qp_stepped = 6'(qp) + 6'sd1;
    end else if (delta < -9'sd8) begin
      qp_stepped = 6'(qp) - 6'sd1;
    end else begin
      qp_stepped = 6'(qp);
    end
    for (int b = 0; b < 8; b++) begin
      if (qp_stepped < $signed({2'b00, QP_LOW[b]})) begin
        qp_limited[b] = QP_LOW[b];
      end else if (qp_stepped > $signed({2'b00, QP_HIGH[b]})) begin
        qp_limited[b] = QP_HIGH[b];
      end else begin
        qp_limited[b] = qp_stepped[3:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fullness <= '0;
      qp <= '0;
    end else if (picture_start) begin
      fullness <= '0;
      qp <= init_qp;
    end else if (update) begin
      fullness <= fullness_next;
      qp <= qp_limited[bucket];
    end
  end

endmodule
