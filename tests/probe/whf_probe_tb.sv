// Probe bench: bank read latency, writes per cycle and pin-to-ring delay
`timescale 1ns/1ps

module whf_probe_tb;

localparam integer STEP_BITS = 368;
localparam integer MAX_STEPS = 65536;

reg clk = 1'b0;
reg [STEP_BITS-1:0] steps [0:MAX_STEPS-1];
reg [STEP_BITS-1:0] step;
integer step_count;
integer step_index;
integer stim_file;
integer repeat_left;
integer cycle = 0;
integer expect_latency;
real period_ns;
reg [8*64-1:0] test_name;
reg [8*128-1:0] stim_path;

wire [319:0] sample_data = step[319:0];
wire [15:0] fcmd_data = step[335:320];
wire fcmd_valid = step[336];
wire [11:0] l1a_time = step[348:337];
wire l1a_valid = step[349];
wire ro_ready = step[350];
wire rst_n = step[351];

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

// Issue cycles waiting for their return, per bank and kind
integer issued [0:7][0:2][0:15];
integer issue_head [0:7][0:2];
integer issue_tail [0:7][0:2];
integer latency_min [0:7];
integer latency_max [0:7];
integer reads_seen [0:7];
integer writes_histogram [0:4];
integer errors = 0;
integer ring_delay_max = 0;
integer bank;
integer kind;

task automatic note_issue(input integer b, input integer k);
    begin
        issued[b][k][issue_tail[b][k] % 16] = cycle;
        issue_tail[b][k] = issue_tail[b][k] + 1;
    end
endtask

task automatic note_return(input integer b, input integer k);
    integer latency;
    begin
        if (issue_head[b][k] == issue_tail[b][k]) begin
            $display("PROBE ERROR bank %0d kind %0d: return without a request in cycle %0d", b, k, cycle);
            errors = errors + 1;
        end else begin
            latency = cycle - issued[b][k][issue_head[b][k] % 16];
            issue_head[b][k] = issue_head[b][k] + 1;
            reads_seen[b] = reads_seen[b] + 1;
            if (latency < latency_min[b])
                latency_min[b] = latency;
            if (latency > latency_max[b])
                latency_max[b] = latency;
        end
    end
endtask

task automatic note_write(input integer b, input [31:0] data);
    integer delay;
    begin
        delay = (dut.tcount - data[30:13]) & 18'h3ffff;
        if (delay > ring_delay_max)
            ring_delay_max = delay;
    end
endtask

// One bank's probes: lookups count from the builder's request register
// (taken in the issue cycle), reads from the readout's granted request.
`define PROBE_BANK(N) \
    always @(posedge clk) begin \
        if (rst_n) begin \
            if (dut.u_builder.lookup_issue && dut.u_builder.lookup_request_left_valid[N]) note_issue(N, 0); \
            if (dut.u_builder.lookup_issue && dut.u_builder.lookup_request_right_valid[N]) note_issue(N, 1); \
            if (dut.u_bank_``N.read_valid && dut.u_bank_``N.read_grant) note_issue(N, 2); \
            if (dut.u_bank_``N.return_left_valid) note_return(N, 0); \
            if (dut.u_bank_``N.return_right_valid) note_return(N, 1); \
            if (dut.u_bank_``N.return_read_valid) note_return(N, 2); \
            if (dut.u_bank_``N.write_valid) note_write(N, dut.u_bank_``N.write_data); \
        end \
    end

`PROBE_BANK(0)
`PROBE_BANK(1)
`PROBE_BANK(2)
`PROBE_BANK(3)
`PROBE_BANK(4)
`PROBE_BANK(5)
`PROBE_BANK(6)
`PROBE_BANK(7)

wire [3:0] writes_now = dut.u_bank_0.write_valid + dut.u_bank_1.write_valid + dut.u_bank_2.write_valid
    + dut.u_bank_3.write_valid + dut.u_bank_4.write_valid + dut.u_bank_5.write_valid
    + dut.u_bank_6.write_valid + dut.u_bank_7.write_valid;

always @(posedge clk) begin
    if (rst_n)
        writes_histogram[writes_now] = writes_histogram[writes_now] + 1;
end

// Clock and stimulus
always #(period_ns / 2.0) clk = ~clk;

initial begin
    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    if (!$value$plusargs("expect_latency=%d", expect_latency))
        expect_latency = 4;
    period_ns = 12.475;
    $sformat(stim_path, "tests/cases/%0s.stim", test_name);
    stim_file = $fopen(stim_path, "r");
    step_count = 0;
    if (stim_file != 0) begin
        while (step_count < MAX_STEPS && $fscanf(stim_file, "%h", steps[step_count]) == 1)
            step_count = step_count + 1;
        $fclose(stim_file);
    end
    if (step_count == 0) begin
        $display("PROBE FAIL: no steps read from %0s", stim_path);
        $finish;
    end
    for (bank = 0; bank < 8; bank = bank + 1) begin
        latency_min[bank] = 1000;
        latency_max[bank] = 0;
        reads_seen[bank] = 0;
        for (kind = 0; kind < 3; kind = kind + 1) begin
            issue_head[bank][kind] = 0;
            issue_tail[bank][kind] = 0;
        end
    end
    for (kind = 0; kind < 5; kind = kind + 1)
        writes_histogram[kind] = 0;
    step = steps[0];
    for (step_index = 0; step_index < step_count; step_index = step_index + 1) begin
        step = steps[step_index];
        repeat_left = step[367:352];
        while (repeat_left >= 0) begin
            @(posedge clk);
            cycle = cycle + 1;
            #0.01;
            step = steps[step_index];
            repeat_left = repeat_left - 1;
        end
    end
    report;
    $finish;
end

task automatic report;
    begin
        $display("probe case %0s, %0d cycles", test_name, cycle);
        $display("bank  reads  latency_min  latency_max");
        for (bank = 0; bank < 8; bank = bank + 1) begin
            $display("%4d  %5d  %11d  %11d", bank, reads_seen[bank], latency_min[bank], latency_max[bank]);
            if (reads_seen[bank] == 0) begin
                $display("PROBE ERROR bank %0d: no read seen", bank);
                errors = errors + 1;
            end else if (latency_min[bank] != expect_latency || latency_max[bank] != expect_latency) begin
                $display("PROBE ERROR bank %0d: latency %0d to %0d, expected %0d", bank, latency_min[bank], latency_max[bank], expect_latency);
                errors = errors + 1;
            end
        end
        $display("writes per cycle: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d", writes_histogram[0], writes_histogram[1],
            writes_histogram[2], writes_histogram[3], writes_histogram[4]);
        $display("longest delay from the pins to a ring: %0d cycles", ring_delay_max);
        if (errors == 0)
            $display("PROBE PASS");
        else
            $display("PROBE FAIL (%0d errors)", errors);
    end
endtask

endmodule
