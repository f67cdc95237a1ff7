// Buffer fullness and QP, updated once per group from the group's coded bits.
// The QP seen at the output is the one the current group is dequantized with;
// the update lands for the next group.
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

  // QP limits
  logic [3:0] qp_low;
  logic [3:0] qp_high;

  always_comb begin
    case (bucket)
      3'd0: qp_low = 4'd0;
      3'd1: qp_low = 4'd0;
      3'd2: qp_low = 4'd0;
      3'd3: qp_low = 4'd1;
      3'd4: qp_low = 4'd2;
      3'd5: qp_low = 4'd4;
      3'd6: qp_low = 4'd6;
      default: qp_low = 4'd8;
    endcase
    qp_high = 4'(2 * int'(bucket) + 2);
    if (bucket == 3'd7) begin
      qp_high = 4'd15;
    end
  end

  // Step and clamp
  logic signed [5:0] qp_stepped;
  logic [3:0]        qp_next;

  always_comb begin
    if (delta > 9'sd8) begin
      qp_stepped = 6'(qp) + 6'sd1;
    end else if (delta < -9'sd8) begin
      qp_stepped = 6'(qp) - 6'sd1;
    end else begin
      qp_stepped = 6'(qp);
    end
    if (qp_stepped < $signed({2'b00, qp_low})) begin
      qp_next = qp_low;
    end else if (qp_stepped > $signed({2'b00, qp_high})) begin
      qp_next = qp_high;
    end else begin
      qp_next = qp_stepped[3:0];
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
      qp <= qp_next;
    end
  end

endmodule
