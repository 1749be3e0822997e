// Gated-clock race check: registers behind whf_clock_gate against plain ones
`timescale 1ns/1ps

module tb_gate_race;

reg clk = 1'b0;

always #5 clk = ~clk;

// Source data and a pseudo-random enable, both from clk registers
reg [7:0]  source = 8'd0;
reg [15:0] lfsr = 16'hace1;
reg        enable = 1'b0;

always @(posedge clk) begin
    source <= source + 8'd37;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    enable <= lfsr[3];
end

wire open_gclk;
wire switched_gclk;

whf_clock_gate u_open_gate (
    .clk(clk),
    .enable(1'b1),
    .scan_en(1'b0),
    .gclk(open_gclk)
);

whf_clock_gate u_switched_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(1'b0),
    .gclk(switched_gclk)
);

// Plain references
reg [7:0] plain = 8'd0;
reg [7:0] plain_enabled = 8'd0;

always @(posedge clk) begin
    plain <= source;
    if (enable) begin
        plain_enabled <= source;
    end
end

// Gated copies
reg [7:0] gated_open = 8'd0;
reg [7:0] gated_switched = 8'd0;

always @(posedge open_gclk) begin
    gated_open <= source;
end

always @(posedge switched_gclk) begin
    gated_switched <= source;
end

// Gated registers read back in the clk domain
reg [7:0] after_plain = 8'd0;
reg [7:0] after_gated = 8'd0;

always @(posedge clk) begin
    after_plain <= plain_enabled;
    after_gated <= gated_switched;
end

integer cycle = 0;
integer loads = 0;
integer mismatches = 0;

always @(negedge clk) begin
    cycle = cycle + 1;
    if (enable) begin
        loads = loads + 1;
    end
    if (gated_open !== plain || gated_switched !== plain_enabled || after_gated !== after_plain) begin
        mismatches = mismatches + 1;
        if (mismatches < 5) begin
            $display("mismatch in cycle %0d: open %0d plain %0d, switched %0d enabled %0d", cycle, gated_open, plain, gated_switched, plain_enabled);
        end
    end
end

initial begin
    #2005;
    $display("cycles %0d enabled %0d mismatches %0d", cycle, loads, mismatches);
    if (mismatches == 0 && cycle == 200 && loads > 50 && loads < 150) begin
        $display("RESULT PASS");
    end else begin
        $display("RESULT FAIL");
    end
    $finish;
end

endmodule
