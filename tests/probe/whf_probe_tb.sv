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
    .test_mode(step[367]),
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

// Probe points: the builder's request register, each bank's read grant,
// return registers and write, and the time counter (probe_names.vh, from
// tests/probe/run.sh). On a flat netlist the issue side is read from the
// registers one stage later, so it is seen EVENT_DELAY cycles late and
// note_issue takes that off again.
wire        issue_seen;
wire [7:0]  left_request_seen;
wire [7:0]  right_request_seen;
wire [7:0]  read_issue_seen;
wire [7:0]  left_return;
wire [7:0]  right_return;
wire [7:0]  read_return;
wire [7:0]  write_seen;
wire [8*18-1:0] write_time_seen;
wire [17:0] time_seen;

`include "probe_names.vh"

wire [3:0] writes_now = write_seen[0] + write_seen[1] + write_seen[2] + write_seen[3]
    + write_seen[4] + write_seen[5] + write_seen[6] + write_seen[7];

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
integer probe_bank;

task automatic note_issue(input integer b, input integer k);
    begin
        issued[b][k][issue_tail[b][k] % 16] = cycle - EVENT_DELAY;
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

task automatic note_write(input integer b, input [17:0] time_written);
    integer delay;
    begin
        delay = (time_seen - EVENT_DELAY - time_written) & 18'h3ffff;
        if (delay > ring_delay_max)
            ring_delay_max = delay;
    end
endtask

// Lookups count from the builder's request register (taken in the issue
// cycle), reads from the readout's granted request. Outputs of registers are
// read half a cycle after the edge.
always @(negedge clk) begin
    if (rst_n) begin
        for (probe_bank = 0; probe_bank < 8; probe_bank = probe_bank + 1) begin
            if (issue_seen && left_request_seen[probe_bank]) note_issue(probe_bank, 0);
            if (issue_seen && right_request_seen[probe_bank]) note_issue(probe_bank, 1);
            if (read_issue_seen[probe_bank]) note_issue(probe_bank, 2);
            if (left_return[probe_bank]) note_return(probe_bank, 0);
            if (right_return[probe_bank]) note_return(probe_bank, 1);
            if (read_return[probe_bank]) note_return(probe_bank, 2);
            if (write_seen[probe_bank]) note_write(probe_bank, write_time_seen[18*probe_bank +: 18]);
        end
        writes_histogram[writes_now] = writes_histogram[writes_now] + 1;
    end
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
        repeat_left = step[366:352];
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
