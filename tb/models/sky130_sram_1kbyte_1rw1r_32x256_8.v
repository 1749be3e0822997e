// Behavioural model of the sky130 1 kB SRAM macro (256 x 32, port 0 read-write
// with byte mask, port 1 read only), for simulation only.
// Inputs are registered at the rising edge, a write completes at the falling
// edge and read data appears 3 ns after it. Both outputs turn unknown 1 ns
// after every rising edge, and a port-1 read of the word that port 0 writes in
// the same cycle returns unknown data.
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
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

input         clk0;
input         csb0;
input         web0;
input  [3:0]  wmask0;
input  [7:0]  addr0;
input  [31:0] din0;
output [31:0] dout0;
input         clk1;
input         csb1;
input  [7:0]  addr1;
output [31:0] dout1;

reg [31:0] memory [0:255];
reg [31:0] dout0;
reg [31:0] dout1;

// Port 0
reg        csb0_q;
reg        web0_q;
reg [3:0]  wmask0_q;
reg [7:0]  addr0_q;
reg [31:0] din0_q;

always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= #1 32'bx;
end

integer b;

always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (wmask0_q[b]) begin
                memory[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
            end
        end
    end
    if (!csb0_q && web0_q) begin
        dout0 <= #3 memory[addr0_q];
    end
end

// Port 1
reg       csb1_q;
reg [7:0] addr1_q;

always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= #1 32'bx;
end

always @(negedge clk1) begin
    if (!csb1_q) begin
        if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
            dout1 <= #3 32'bx;
        end else begin
            dout1 <= #3 memory[addr1_q];
        end
    end
end

endmodule
