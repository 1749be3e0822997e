// Behavioural models of the sky130_fd_sc_hd sequential cells in the layout's netlists, for Verilator
`timescale 1ns/1ps

// Each cell defines the include guard of the kit's model of the same cell, so
// that sky130_fd_sc_hd.v skips it. This file must therefore come before the
// kit's file on the command line.

// Scan flops
`define SKY130_FD_SC_HD__SDFXTP_1_V
module sky130_fd_sc_hd__sdfxtp_1 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK) Q <= SCE ? SCD : D;
endmodule

`define SKY130_FD_SC_HD__SDFXTP_2_V
module sky130_fd_sc_hd__sdfxtp_2 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK) Q <= SCE ? SCD : D;
endmodule

`define SKY130_FD_SC_HD__SDFXTP_4_V
module sky130_fd_sc_hd__sdfxtp_4 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK) Q <= SCE ? SCD : D;
endmodule

// Scan flops with clear
`define SKY130_FD_SC_HD__SDFRTP_1_V
module sky130_fd_sc_hd__sdfrtp_1 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

`define SKY130_FD_SC_HD__SDFRTP_2_V
module sky130_fd_sc_hd__sdfrtp_2 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

`define SKY130_FD_SC_HD__SDFRTP_4_V
module sky130_fd_sc_hd__sdfrtp_4 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

// Scan flops with preset
`define SKY130_FD_SC_HD__SDFSTP_1_V
module sky130_fd_sc_hd__sdfstp_1 (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B);
  always @(posedge CLK or negedge SET_B)
    if (!SET_B) Q <= 1'b1;
    else Q <= SCE ? SCD : D;
endmodule

`define SKY130_FD_SC_HD__SDFSTP_2_V
module sky130_fd_sc_hd__sdfstp_2 (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B);
  always @(posedge CLK or negedge SET_B)
    if (!SET_B) Q <= 1'b1;
    else Q <= SCE ? SCD : D;
endmodule

`define SKY130_FD_SC_HD__SDFSTP_4_V
module sky130_fd_sc_hd__sdfstp_4 (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B);
  always @(posedge CLK or negedge SET_B)
    if (!SET_B) Q <= 1'b1;
    else Q <= SCE ? SCD : D;
endmodule

// Clock gate, enable latch open while CLK is low
// The latches assign blocking, because Verilator schedules a latch as
// combinational logic.
`define SKY130_FD_SC_HD__SDLCLKP_4_V
module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// Lock-up latches, open while GATE_N is low
`define SKY130_FD_SC_HD__DLXTN_1_V
module sky130_fd_sc_hd__dlxtn_1 (output reg Q, input D, input GATE_N);
  always_latch if (!GATE_N) Q = D;
endmodule

`define SKY130_FD_SC_HD__DLXTN_2_V
module sky130_fd_sc_hd__dlxtn_2 (output reg Q, input D, input GATE_N);
  always_latch if (!GATE_N) Q = D;
endmodule

`define SKY130_FD_SC_HD__DLXTN_4_V
module sky130_fd_sc_hd__dlxtn_4 (output reg Q, input D, input GATE_N);
  always_latch if (!GATE_N) Q = D;
endmodule
