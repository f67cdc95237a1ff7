// Expected internal reset or "other side in reset" flag, counted in edges of the receiving clock.
// ASSERT_EDGE 0 stands for a reset that takes hold as soon as the pin falls.
module reset_monitor #(
  parameter int ASSERT_EDGE = 5,
  parameter int RELEASE_EDGE = 3
) (
  input  logic clk,
  input  logic pin_n,
  output logic in_reset
);

  int low_edges;
  int high_edges;
  logic held;

  initial begin
    held = 1'b0;
    low_edges = 0;
    high_edges = 0;
  end

  always @(posedge clk) begin
    if (!pin_n) begin
      high_edges <= 0;
      low_edges <= low_edges + 1;
      if (low_edges + 1 >= ASSERT_EDGE) begin
        held <= 1'b1;
      end
    end else begin
      low_edges <= 0;
      high_edges <= high_edges + 1;
      if (high_edges + 1 >= RELEASE_EDGE) begin
        held <= 1'b0;
      end
    end
  end

  assign in_reset = held || (ASSERT_EDGE == 0 && !pin_n);

endmodule
