// Reset from an unknown state: every single-bit output must be 0 or 1 from
// the end of the first reset on, and data must be known while its valid is high
`timescale 1ns/1ps

module whf_xcheck_tb;

localparam real PERIOD_NS = 12.475;
localparam integer RESET_CYCLES = 16;

reg clk = 1'b0;
reg rst_n = 1'b0;
reg [319:0] sample_data = 320'd0;
reg fcmd_valid = 1'b0;
reg [15:0] fcmd_data = 16'd0;
reg l1a_valid = 1'b0;
reg [11:0] l1a_time = 12'd0;
reg ro_ready = 1'b0;

wire seg_valid;
wire [31:0] seg_data;
wire ro_valid;
wire [31:0] ro_data;
wire [7:0] scan_out;

whf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .sample_data(sample_data),
    .fcmd_valid(fcmd_valid),
    .fcmd_data(fcmd_data),
    .l1a_valid(l1a_valid),
    .l1a_time(l1a_time),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_ready(ro_ready)
);

always #(PERIOD_NS / 2.0) clk = ~clk;

integer cycles_run;
integer checking = 0;
integer checked = 0;
integer errors = 0;
integer seg_words = 0;
integer ro_words = 0;
integer phase = 0;

task automatic flag(input string what);
    begin
        errors = errors + 1;
        if (errors <= 10)
            $display("XCHECK ERROR phase %0d cycle %0d: %0s", phase, checked, what);
    end
endtask

// Outputs come from registers, so they are sampled half a cycle after the edge
always @(negedge clk) begin
    if (checking) begin
        checked = checked + 1;
        if (seg_valid !== 1'b0 && seg_valid !== 1'b1)
            flag($sformatf("seg_valid is %b", seg_valid));
        if (ro_valid !== 1'b0 && ro_valid !== 1'b1)
            flag($sformatf("ro_valid is %b", ro_valid));
        if (seg_valid === 1'b1) begin
            seg_words = seg_words + 1;
            if (^seg_data === 1'bx)
                flag($sformatf("seg_data is %h", seg_data));
        end
        if (ro_valid === 1'b1) begin
            ro_words = ro_words + 1;
            if (^ro_data === 1'bx)
                flag($sformatf("ro_data is %h", ro_data));
        end
    end
end

task automatic hold_reset;
    begin
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(PERIOD_NS / 4.0);
        rst_n = 1'b1;
    end
endtask

initial begin
    if (!$value$plusargs("cycles=%d", cycles_run))
        cycles_run = 400;

    // Phase 1: all inputs low, clock running
    phase = 1;
    hold_reset;
    checking = 1;
    repeat (cycles_run) @(posedge clk);

    // Phase 2: a second reset, then one level-1 accept read out with
    // ro_ready high, so that ro_valid and ro_data are seen active
    phase = 2;
    hold_reset;
    ro_ready = 1'b1;
    repeat (10) @(posedge clk);
    #(PERIOD_NS / 4.0);
    l1a_valid = 1'b1;
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    l1a_valid = 1'b0;
    repeat (cycles_run) @(posedge clk);

    $display("xcheck: %0d cycles checked, %0d segment words, %0d readout words", checked, seg_words, ro_words);
    if (ro_words < 2) begin
        $display("XCHECK ERROR: the accept of phase 2 gave %0d readout words, expected a header and a trailer", ro_words);
        errors = errors + 1;
    end
    if (errors == 0)
        $display("XCHECK PASS");
    else
        $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
end

endmodule
