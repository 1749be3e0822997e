// Integrated clock gate, open while scan_en is high
module whf_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .GATE(enable),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gclk)
);

endmodule
