// Simulation model of the kit's clock gate with test enable: a latch that is
// open while CLK is low, followed by an AND with CLK.
`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
