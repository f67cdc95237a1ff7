// Simulation model of the kit's 512 x 32 SRAM macro (one read-write port, one
// read port). Inputs are registered at the rising edge, writes land at the
// falling edge, and read data follows the falling edge by 3 ns, as the
// macro's datasheet model does.
`timescale 1ns/1ps

// Clock edges and writes seen at the pins of the rate buffers and the window
// buffer, for the testbench. Each rate buffer writes on the parser's clock and
// reads on its decoder's, and the window buffer runs on the output clock, so
// these pins carry the regional gates' outputs. Instances are told apart by
// name, which the netlists keep.
package sram_activity_pkg;
  int decoder_edges [2];
  int rate_buffer_writes [2];
  int parser_edges;
  int output_edges;
  int instances_found = 0;
endpackage

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;

  // Activity of the named instances
  localparam integer OTHER = -1;
  localparam integer WINDOW = 2;
  integer role;

  function automatic bit named(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    role = OTHER;
    if (named(path, "rate_buffer") && named(path, "decoder[0]")) begin
      role = 0;
    end else if (named(path, "rate_buffer") && named(path, "decoder[1]")) begin
      role = 1;
    end else if (named(path, "window_buffer")) begin
      role = WINDOW;
    end
    if (role != OTHER) begin
      sram_activity_pkg::instances_found++;
    end
  end

  always @(posedge clk0) begin
    if (role == 0 || role == 1) begin
      if (!csb0 && !web0) begin
        sram_activity_pkg::rate_buffer_writes[role]++;
      end
      if (role == 0) begin
        sram_activity_pkg::parser_edges++;
      end
    end else if (role == WINDOW) begin
      sram_activity_pkg::output_edges++;
    end
  end

  always @(posedge clk1) begin
    if (role == 0 || role == 1) begin
      sram_activity_pkg::decoder_edges[role]++;
    end
  end

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0] <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8] <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #3 mem[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #3 mem[addr1_q];
    end
  end

endmodule
