// Another node of the register ring: one register of latency and a small register file
module ring_model_node #(
  parameter logic [3:0] NODE = 4'd0
) (
  input  logic        clk,
  input  logic        present,
  input  logic        live,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic [47:0] out_data
);

  logic        held_valid;
  logic [47:0] held_data;
  logic [31:0] registers [0:255];

  initial begin
    held_valid = 1'b0;
    held_data = '0;
    for (int i = 0; i < 256; i++) begin
      registers[i] = {NODE, 4'h0, 16'h0000, i[7:0]};
    end
  end

  // Packets for this node are always taken, and a read answers at once. Like
  // every node, it takes nothing before the ring's first reset, when what a
  // node forwards is not yet defined.
  always @(posedge clk) begin
    logic [47:0] packet;
    packet = in_data;
    if (live && in_valid && packet[45:42] == NODE && !packet[47]) begin
      if (packet[41]) begin
        registers[packet[39:32]] <= packet[31:0];
      end else begin
        packet[31:0] = registers[packet[39:32]];
        packet[46] = 1'b1;
      end
      packet[47] = 1'b1;
    end
    held_valid <= in_valid;
    held_data <= packet;
  end

  // An absent node is a wire.
  assign out_valid = present ? held_valid : in_valid;
  assign out_data = present ? held_data : in_data;

endmodule
