// 256 x 32 dual-port SRAM bank (one read-write port, one read port)
module whf_sram_256x32 (
    input  wire        clk,
    input  wire        enable0,
    input  wire        write0,
    input  wire [7:0]  addr0,
    input  wire [31:0] wdata0,
    output wire [31:0] rdata0,
    input  wire        enable1,
    input  wire [7:0]  addr1,
    output wire [31:0] rdata1
);

// Read data settles only after the falling edge, so the caller captures
// rdata0 and rdata1 at the next rising edge, in a register next to the macro.
sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~enable0),
    .web0(~write0),
    .wmask0(4'b1111),
    .addr0(addr0),
    .din0(wdata0),
    .dout0(rdata0),
    .clk1(clk),
    .csb1(~enable1),
    .addr1(addr1),
    .dout1(rdata1)
);

endmodule
