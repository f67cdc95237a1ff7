// Edges of one clock since a reset pin last fell or rose, updated after each edge
module pin_edges (
  input  logic clk,
  input  logic pin_n,
  output logic fallen,
  output int   low_edges,
  output int   high_edges
);

  initial begin
    fallen = 1'b0;
    low_edges = 0;
    high_edges = 0;
  end

  // low_edges keeps the length of the last low period after the pin rises
  always @(posedge clk) begin
    if (!pin_n) begin
      fallen <= 1'b1;
      low_edges <= (high_edges != 0 || !fallen) ? 1 : low_edges + 1;
      high_edges <= 0;
    end else if (high_edges < 1000000) begin
      high_edges <= high_edges + 1;
    end
  end

endmodule
