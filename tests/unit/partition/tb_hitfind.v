// Unit testbench of whf_hitfind against hand-computed records
`timescale 1ns/1ps

module tb_hitfind;

parameter WIRES = 8;

localparam PRE = 32;
localparam SPAN = 1024;
localparam RESET_CYCLES = 20;

reg                 clk = 1'b0;
reg                 rst_n = 1'b0;
reg  [10*WIRES-1:0] sample_in = {10*WIRES{1'b0}};
reg  [11:0]         time_now = 12'd0;
reg                 cfg_valid = 1'b0;
reg  [4:0]          cfg_addr = 5'd0;
reg  [11:0]         cfg_data = 12'd0;
reg                 hit_ready = 1'b0;
wire                hit_valid;
wire [31:0]         hit_data;
wire                hit_dropped;
wire [1:0]          scan_out;

whf_hitfind #(
    .WIRES(WIRES)
) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .sample_in(sample_in),
    .time_now(time_now),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_ready(hit_ready),
    .hit_dropped(hit_dropped)
);

always #5 clk = ~clk;

// Stimulus tables, indexed by cycle + PRE
reg [9:0]  wave [0:WIRES*SPAN-1];
reg        ready_wave [0:SPAN-1];
reg [17:0] cfg_wave [0:SPAN-1];

// Expected and received records
reg [31:0] want [0:255];
integer    want_count;
reg [31:0] got [0:255];
integer    got_count;
integer    got_cycle [0:255];
integer    drop_cycle [0:15];
integer    drop_count;

integer cycle = -PRE;
integer running = 0;
integer errors = 0;
integer checks = 0;
integer i;
integer j;

task clear_tables;
    begin
        for (i = 0; i < WIRES*SPAN; i = i + 1) begin
            wave[i] = 10'd0;
        end
        for (i = 0; i < SPAN; i = i + 1) begin
            ready_wave[i] = 1'b1;
            cfg_wave[i] = 18'd0;
        end
        want_count = 0;
        got_count = 0;
        drop_count = 0;
    end
endtask

task set_sample(input integer w, input integer c, input integer value);
    begin
        wave[w*SPAN + c + PRE] = value[9:0];
    end
endtask

task set_baseline(input integer w, input integer first, input integer last, input integer value);
    begin
        for (j = first; j <= last; j = j + 1) begin
            set_sample(w, j, value);
        end
    end
endtask

// Pulse of the specification's example without its last sample, so that
// every sample of it lies above a threshold of 20
task put_pulse(input integer w, input integer t, input integer base);
    begin
        set_sample(w, t, base + 60);
        set_sample(w, t + 1, base + 140);
        set_sample(w, t + 2, base + 120);
        set_sample(w, t + 3, base + 90);
        set_sample(w, t + 4, base + 70);
        set_sample(w, t + 5, base + 71);
        set_sample(w, t + 6, base + 50);
        set_sample(w, t + 7, base + 35);
        set_sample(w, t + 8, base + 25);
    end
endtask

task put_list(input integer w, input integer t, input integer count, input [32*24-1:0] values);
    begin
        for (j = 0; j < count; j = j + 1) begin
            set_sample(w, t + j, values[32*(23-j) +: 32]);
        end
    end
endtask

task write_cfg(input integer c, input integer addr, input integer data);
    begin
        cfg_wave[c + PRE] = {1'b1, addr[4:0], data[11:0]};
    end
endtask

task thresholds_20;
    begin
        for (i = 0; i < WIRES; i = i + 1) begin
            write_cfg(4 + i, i, 12'h800 | 20);
        end
    end
endtask

task expect_record(input integer pile, input integer w, input integer t, input integer charge);
    begin
        want[want_count] = {pile[0], w[5:0], t[11:0], charge[12:0]};
        want_count = want_count + 1;
    end
endtask

task set_ready(input integer first, input integer last, input integer value);
    begin
        for (j = first; j <= last; j = j + 1) begin
            ready_wave[j + PRE] = value[0];
        end
    end
endtask

// One reset and the table-driven run of a scenario. The first reset is low
// from time 0, so in Verilator it has no falling edge.
task run(input integer last);
    begin
        rst_n = 1'b0;
        cycle = -PRE;
        running = 1;
        while (cycle < last) begin
            @(posedge clk);
            #1;
            cycle = cycle + 1;
            rst_n = (cycle >= 0);
            for (i = 0; i < WIRES; i = i + 1) begin
                sample_in[10*i +: 10] = wave[i*SPAN + cycle + PRE];
            end
            time_now = cycle - 2;
            hit_ready = ready_wave[cycle + PRE];
            {cfg_valid, cfg_addr, cfg_data} = cfg_wave[cycle + PRE];
        end
        running = 0;
    end
endtask

// Output monitor, sampled in the middle of each cycle
always @(negedge clk) begin
    if (running != 0 && cycle > -PRE + 1) begin
        if (hit_valid !== 1'b0 && hit_valid !== 1'b1) begin
            $display("ERROR cycle %0d: hit_valid unknown", cycle);
            errors = errors + 1;
        end
        if (hit_dropped !== 1'b0 && hit_dropped !== 1'b1) begin
            $display("ERROR cycle %0d: hit_dropped unknown", cycle);
            errors = errors + 1;
        end
        if (hit_valid === 1'b1) begin
            if (cycle < 2 || ready_wave[cycle - 2 + PRE] !== 1'b1) begin
                $display("ERROR cycle %0d: hit_valid without hit_ready two cycles before", cycle);
                errors = errors + 1;
            end
            if (got_count < 256) begin
                got[got_count] = hit_data;
                got_cycle[got_count] = cycle;
                got_count = got_count + 1;
            end
        end
        if (hit_dropped === 1'b1 && drop_count < 16) begin
            drop_cycle[drop_count] = cycle;
            drop_count = drop_count + 1;
        end
    end
end

task show(input [31:0] value);
    begin
        $display("    pile %0d wire %0d time %0d charge %0d", value[31], value[30:25], value[24:13], value[12:0]);
    end
endtask

task compare(input [8*40-1:0] name);
    integer bad;
    begin
        bad = 0;
        if (got_count != want_count) begin
            bad = 1;
        end
        for (i = 0; i < want_count && i < got_count; i = i + 1) begin
            if (got[i] !== want[i]) begin
                bad = 1;
            end
        end
        checks = checks + 1;
        if (bad != 0) begin
            errors = errors + 1;
            $display("ERROR %0s: %0d records, %0d expected", name, got_count, want_count);
            for (i = 0; i < got_count; i = i + 1) begin
                $display("  got at cycle %0d", got_cycle[i]);
                show(got[i]);
            end
            for (i = 0; i < want_count; i = i + 1) begin
                $display("  expected");
                show(want[i]);
            end
        end else begin
            $display("ok   %0s: %0d records as expected", name, got_count);
        end
    end
endtask

task check_value(input [8*40-1:0] name, input integer value, input integer expected);
    begin
        checks = checks + 1;
        if (value != expected) begin
            errors = errors + 1;
            $display("ERROR %0s: %0d, expected %0d", name, value, expected);
        end else begin
            $display("ok   %0s: %0d", name, value);
        end
    end
endtask

initial begin
    // A: single hits, pile-up, disabled wire, round robin
    clear_tables;
    thresholds_20;
    write_cfg(20, 5, 20);
    // wire 0: a hit opened by the sample of cycle 0
    set_sample(0, 0, 100);
    // wire 7: above threshold from cycle -1, never a rising crossing
    set_sample(7, -1, 100);
    set_sample(7, 0, 100);
    // wire 4: a pulse during reset
    set_baseline(4, -15, -10, 300);
    // wire 3: the example of the specification, charge 636
    put_list(3, 100, 11, {32'd0, 32'd60, 32'd140, 32'd120, 32'd90, 32'd70, 32'd71, 32'd50, 32'd35, 32'd25, 32'd15, {13{32'd0}}});
    // wire 5: the same pulse on a disabled wire
    put_list(5, 100, 11, {32'd0, 32'd60, 32'd140, 32'd120, 32'd90, 32'd70, 32'd71, 32'd50, 32'd35, 32'd25, 32'd15, {13{32'd0}}});
    // wire 1: second pulse 10 samples after the first, after the first record
    put_list(1, 200, 20, {32'd100, 32'd200, 32'd160, 32'd120, 32'd90, 32'd70, 32'd55, 32'd45, 32'd40, 32'd38,
                          32'd100, 32'd180, 32'd150, 32'd110, 32'd80, 32'd60, 32'd45, 32'd35, 32'd25, 32'd15, {4{32'd0}}});
    // wire 6: second pulse 5 samples after the first, cutting it short
    put_list(6, 300, 14, {32'd100, 32'd200, 32'd150, 32'd110, 32'd90, 32'd150, 32'd250, 32'd180, 32'd120, 32'd80,
                          32'd50, 32'd30, 32'd22, 32'd10, {10{32'd0}}});
    // wires 1 and 4 together, then 2 and 6 together
    set_sample(1, 400, 100);
    set_sample(4, 400, 100);
    set_sample(2, 450, 100);
    set_sample(6, 450, 100);
    expect_record(0, 0, 0, 100);
    expect_record(0, 3, 101, 636);
    expect_record(0, 1, 200, 840);
    expect_record(1, 1, 210, 760);
    expect_record(1, 6, 300, 650);
    expect_record(1, 6, 305, 882);
    expect_record(0, 1, 400, 100);
    expect_record(0, 4, 400, 100);
    expect_record(0, 6, 450, 100);
    expect_record(0, 2, 450, 100);
    run(520);
    compare("A finder and merger");
    check_value("A drops", drop_count, 0);

    // B: ready latency, full FIFO, toggling ready
    clear_tables;
    thresholds_20;
    set_ready(100, 399, 0);
    for (i = 0; i < 5; i = i + 1) begin
        set_sample(2, 150 + 20*i, 100);
    end
    set_sample(0, 88, 100);
    set_sample(1, 88, 100);
    set_sample(3, 88, 100);
    set_sample(4, 88, 100);
    for (i = 500; i < 700; i = i + 1) begin
        ready_wave[i + PRE] = (i % 3 != 0);
    end
    for (i = 0; i < 8; i = i + 1) begin
        set_sample(i, 520, 100);
        set_sample(i, 540, 100);
    end
    expect_record(0, 0, 88, 100);
    expect_record(0, 1, 88, 100);
    expect_record(0, 2, 150, 100);
    expect_record(0, 3, 88, 100);
    expect_record(0, 4, 88, 100);
    expect_record(0, 2, 170, 100);
    expect_record(0, 2, 190, 100);
    expect_record(0, 2, 210, 100);
    for (i = 3; i < 11; i = i + 1) begin
        expect_record(0, i % 8, 520, 100);
    end
    for (i = 3; i < 11; i = i + 1) begin
        expect_record(0, i % 8, 540, 100);
    end
    run(720);
    compare("B ready and FIFO full");
    check_value("B drops", drop_count, 1);
    check_value("B drop cycle", drop_cycle[0], 241);
    check_value("B last record before ready low", got_cycle[1], 101);
    check_value("B first record after ready", got_cycle[2], 402);

    // C: k changes on a 100 baseline (wire 4), baseline step of 100 (wire 7)
    clear_tables;
    thresholds_20;
    write_cfg(14, 16, 7);
    write_cfg(305, 16, 2);
    write_cfg(405, 16, 0);
    write_cfg(455, 16, 7);
    set_baseline(4, -PRE, SPAN - PRE - 1, 100);
    for (i = 0; i < 10; i = i + 1) begin
        put_pulse(4, 101 + 50*i, 100);
    end
    set_baseline(7, -PRE, 199, 100);
    set_baseline(7, 200, SPAN - PRE - 1, 200);
    put_pulse(7, 601, 200);
    expect_record(0, 4, 101, 636);
    expect_record(0, 4, 151, 636);
    expect_record(0, 7, 200, 800);
    for (i = 2; i < 10; i = i + 1) begin
        expect_record(0, 4, 101 + 50*i, 636);
    end
    expect_record(0, 7, 601, 636);
    run(680);
    compare("C k change and step");
    check_value("C drops", drop_count, 0);

    // D: pedestal alignment with k = 0, where the pedestal is the sample
    // itself: y[n] = x[n] - x[n-3] until the compare freezes the update
    clear_tables;
    thresholds_20;
    write_cfg(14, 16, 0);
    set_baseline(2, -PRE, SPAN - PRE - 1, 100);
    put_list(2, 200, 9, {32'd115, 32'd130, {7{32'd150}}, {15{32'd0}}});
    expect_record(0, 2, 201, 290);
    run(260);
    compare("D pedestal alignment");

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
        $display("RESULT PASS");
    end else begin
        $display("RESULT FAIL");
    end
    $finish;
end

endmodule
