// Behavioural model of the kit's 512 x 32 SRAM with one read-write and one read port
`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter VERBOSE = 0;
  parameter T_HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [NUM_WMASKS-1:0] wmask0;
  input [ADDR_WIDTH-1:0] addr0;
  input [DATA_WIDTH-1:0] din0;
  output reg [DATA_WIDTH-1:0] dout0;
  input clk1;
  input csb1;
  input [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg csb0_q;
  reg web0_q;
  reg [NUM_WMASKS-1:0] wmask0_q;
  reg [ADDR_WIDTH-1:0] addr0_q;
  reg [DATA_WIDTH-1:0] din0_q;
  reg csb1_q;
  reg [ADDR_WIDTH-1:0] addr1_q;

  integer i;

  // input registers
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // port 0: byte-masked write or read at the falling edge
  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b0) begin
      for (i = 0; i < NUM_WMASKS; i = i + 1)
        if (wmask0_q[i])
          mem[addr0_q][8*i +: 8] <= din0_q[8*i +: 8];
    end else if (csb0_q === 1'b0 && web0_q === 1'b1) begin
      dout0 <= #(DELAY) mem[addr0_q];
    end else if (csb0_q !== 1'b1) begin
      dout0 <= #(DELAY) {DATA_WIDTH{1'bx}};
    end
  end

  // Port 1 reads at the falling edge. A word that port 0 writes in the same
  // cycle reads as unknown, because the macro does not define that case.
  always @(negedge clk1) begin
    if (csb1_q === 1'b0) begin
      if (csb0_q === 1'b0 && web0_q !== 1'b1 && addr0_q == addr1_q)
        dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};
      else
        dout1 <= #(DELAY) mem[addr1_q];
    end else if (csb1_q !== 1'b1) begin
      dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};
    end
  end

endmodule
