// 512 x 32 memory with a write port and a read port
module sram_512x32 (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic        read_pending;

  // The macro drives read data after the falling edge, so the data is
  // captured here, next to the macro's pins, at the following rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk_write),
    .csb0   (~write_enable),
    .web0   (~write_enable),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk_read),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  always_ff @(posedge clk_read) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clk_read) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
