// Unit testbench of the whf_top hub: crossbar, banks and segment builder
`timescale 1ns/1ps

module tb_top;

localparam WIRES = 8;
localparam WIRE_COUNT = 4 * WIRES;
localparam RING = 64;
localparam WINDOW = 31;

reg          clk = 1'b0;
reg          rst_n = 1'b0;
reg          fcmd_valid = 1'b0;
reg  [15:0]  fcmd_data = 16'd0;
wire         seg_valid;
wire [31:0]  seg_data;
wire         ro_valid;
wire [31:0]  ro_data;
wire [7:0]   scan_out;

always #5 clk = ~clk;

whf_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .sample_data({40*WIRES{1'b0}}),
    .fcmd_valid(fcmd_valid),
    .fcmd_data(fcmd_data),
    .l1a_valid(1'b0),
    .l1a_time(12'd0),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_ready(1'b0)
);

integer errors = 0;
integer cycle = 0;
integer fault = 0;

// Testbench state is sampled at the falling edge, after every register
// and every SRAM read of the cycle has settled.
always @(posedge clk) begin
    cycle <= cycle + 1;
end

function integer count_ones;
    input [63:0] value;
    integer bit_index;
    begin
        count_ones = 0;
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
            count_ones = count_ones + value[bit_index];
        end
    end
endfunction

// Records sent, per partition, in order
reg [17:0] sent_time [0:3][0:4095];
reg [31:0] sent_record [0:3][0:4095];
integer    sent_count [0:3];
integer    written_count [0:3];

task send;
    input integer part;
    input integer local_wire;
    input [17:0]  hit_time;
    input [12:0]  charge;
    input         pile;
    reg   [31:0]  record;
    begin
        record = {pile, local_wire[5:0], hit_time[11:0], charge};
        sent_time[part][sent_count[part]] = hit_time;
        sent_record[part][sent_count[part]] = record;
        sent_count[part] = sent_count[part] + 1;
        case (part)
            0: u_top.u_hitfind_0.push(record);
            1: u_top.u_hitfind_1.push(record);
            2: u_top.u_hitfind_2.push(record);
            default: u_top.u_hitfind_3.push(record);
        endcase
    end
endtask

// Reference rings and expected segments
reg [31:0] ref_word [0:WIRE_COUNT-1][0:RING-1];
integer    ref_ptr [0:WIRE_COUNT-1];
integer    ref_fill [0:WIRE_COUNT-1];
reg [17:0] ref_newest [0:WIRE_COUNT-1];
reg [31:0] expected_segment [0:65535];
integer    expected_count = 0;
integer    checked_count = 0;
integer    skipped_count = 0;
integer    drop_pulses = 0;
integer    writes_total = 0;
integer    four_write_cycles = 0;
integer    boundary_cycles = 0;
integer    window_cycles = 0;
integer    window_writes = 0;
integer    measure = 0;

task side_compare;
    input         present;
    input [17:0]  own_time;
    input [17:0]  other_time;
    output        match;
    output [5:0]  field;
    reg   [17:0]  difference;
    reg   [17:0]  negated;
    begin
        difference = own_time - other_time;
        negated = other_time - own_time;
        match = 1'b0;
        field = 6'd0;
        if (present && (difference <= WINDOW || negated <= WINDOW)) begin
            match = 1'b1;
            field = difference[5:0];
        end
    end
endtask

reg [5:0]  write_wire;
reg [17:0] write_time;
reg [31:0] write_word;
reg        left_match;
reg        right_match;
reg [5:0]  left_field;
reg [5:0]  right_field;
reg [17:0] since_mark;
integer    write_part;
integer    write_ring;

always @(negedge clk) begin
    if (rst_n) begin
        if (count_ones(u_top.ring_write) == 4) begin
            four_write_cycles = four_write_cycles + 1;
        end
        if (u_top.ring_write[7] && u_top.ring_write[8]) begin
            boundary_cycles = boundary_cycles + 1;
        end
        if (measure) begin
            window_cycles = window_cycles + 1;
            window_writes = window_writes + count_ones(u_top.ring_write);
        end
        for (write_part = 0; write_part < 4; write_part = write_part + 1) begin
            if (u_top.u_crossbar.pop[write_part]) begin
                write_wire = u_top.head_wire[write_part*6 +: 6];
                write_time = u_top.head_time[write_part*18 +: 18];
                write_word = u_top.u_crossbar.head_word[write_part*32 +: 32];
                write_ring = write_wire;
                writes_total = writes_total + 1;

                // Written record against the one sent
                if (write_time !== sent_time[write_part][written_count[write_part]]
                    || write_wire !== write_part * WIRES + sent_record[write_part][written_count[write_part]][30:25]
                    || write_word[31] !== sent_record[write_part][written_count[write_part]][31]
                    || write_word[12:0] !== sent_record[write_part][written_count[write_part]][12:0]) begin
                    $display("ERROR cycle %0d: partition %0d write %0d is wire %0d time %0d, sent wire %0d time %0d",
                             cycle, write_part, written_count[write_part], write_wire, write_time,
                             write_part * WIRES + sent_record[write_part][written_count[write_part]][30:25], sent_time[write_part][written_count[write_part]]);
                    errors = errors + 1;
                end
                if (!u_top.ring_write[write_ring]) begin
                    $display("ERROR cycle %0d: ring_write[%0d] low for a granted write", cycle, write_ring);
                    errors = errors + 1;
                end
                written_count[write_part] = written_count[write_part] + 1;

                // Segment as the interface specification defines it
                side_compare(write_ring > 0 && ref_fill[(write_ring+WIRE_COUNT-1)%WIRE_COUNT] > 0, write_time,
                             ref_newest[(write_ring+WIRE_COUNT-1)%WIRE_COUNT], left_match, left_field);
                side_compare(write_ring < WIRE_COUNT - 1 && ref_fill[(write_ring+1)%WIRE_COUNT] > 0, write_time,
                             ref_newest[(write_ring+1)%WIRE_COUNT], right_match, right_field);
                since_mark = write_time - u_top.mark_cur;
                if (since_mark[17]) begin
                    since_mark = write_time - u_top.mark_prev;
                end
                if (left_match || right_match) begin
                    expected_segment[expected_count % 65536] = {write_wire, since_mark[11:0], left_match, right_match, left_field, right_field};
                    expected_count = expected_count + 1;
                end

                // Ring update
                ref_word[write_ring][ref_ptr[write_ring]] = write_word;
                ref_ptr[write_ring] = (ref_ptr[write_ring] + 1) % RING;
                if (ref_fill[write_ring] < RING) begin
                    ref_fill[write_ring] = ref_fill[write_ring] + 1;
                end
                ref_newest[write_ring] = write_time;
            end
        end
    end
end

// Segment output, in write order. After a drop pulse, expected segments
// may be missing from the output, but never reordered.
integer search;
integer found;
integer drops_at_match = 0;

always @(negedge clk) begin
    if (rst_n) begin
        if (u_top.seg_dropped) begin
            drop_pulses = drop_pulses + 1;
        end
        if (seg_valid) begin
            found = -1;
            for (search = checked_count; search < expected_count && found < 0; search = search + 1) begin
                if (expected_segment[search % 65536] === seg_data) begin
                    found = search;
                end
            end
            if (found < 0) begin
                $display("ERROR cycle %0d: segment %h not expected (next expected %h)", cycle, seg_data, expected_segment[checked_count % 65536]);
                errors = errors + 1;
            end else begin
                if (found > checked_count && drop_pulses == 0) begin
                    $display("ERROR cycle %0d: segment %h skips %0d expected segments without a drop", cycle, seg_data, found - checked_count);
                    errors = errors + 1;
                end
                skipped_count = skipped_count + found - checked_count;
                checked_count = found + 1;
                drops_at_match = drop_pulses;
            end
        end
    end
end

// Input buffers never overflow
always @(negedge clk) begin
    if (rst_n) begin
        if (u_top.hit_valid[0] && u_top.u_crossbar.gen_partition[0].u_input_buffer.count == 3'd4 && !u_top.u_crossbar.pop[0]
            || u_top.hit_valid[1] && u_top.u_crossbar.gen_partition[1].u_input_buffer.count == 3'd4 && !u_top.u_crossbar.pop[1]
            || u_top.hit_valid[2] && u_top.u_crossbar.gen_partition[2].u_input_buffer.count == 3'd4 && !u_top.u_crossbar.pop[2]
            || u_top.hit_valid[3] && u_top.u_crossbar.gen_partition[3].u_input_buffer.count == 3'd4 && !u_top.u_crossbar.pop[3]) begin
            $display("ERROR cycle %0d: input buffer overflow", cycle);
            errors = errors + 1;
        end
    end
end

// Read latency: lookup request register to return register, per bank
reg [3:0] left_pending [0:7];
reg [3:0] right_pending [0:7];
integer   lookups_port0 [0:7];
integer   lookups_port1 [0:7];
integer   monitor_bank;

task count_port;
    input integer which;
    input [1:0]   kind0;
    input [1:0]   kind1;
    begin
        if (kind0 == 2'd1 || kind0 == 2'd2) begin
            lookups_port0[which] = lookups_port0[which] + 1;
        end
        if (kind1 == 2'd1 || kind1 == 2'd2) begin
            lookups_port1[which] = lookups_port1[which] + 1;
        end
    end
endtask

always @(negedge clk) begin
    if (rst_n) begin
        for (monitor_bank = 0; monitor_bank < 8; monitor_bank = monitor_bank + 1) begin
            if (u_top.return_left_valid[monitor_bank] !== left_pending[monitor_bank][3]
                || u_top.return_right_valid[monitor_bank] !== right_pending[monitor_bank][3]) begin
                $display("ERROR cycle %0d: monitor_bank %0d lookup return not 4 cycles after its request", cycle, monitor_bank);
                errors = errors + 1;
            end
            left_pending[monitor_bank] = {left_pending[monitor_bank][2:0], u_top.lookup_issue & u_top.lookup_left_valid[monitor_bank]};
            right_pending[monitor_bank] = {right_pending[monitor_bank][2:0], u_top.lookup_issue & u_top.lookup_right_valid[monitor_bank]};
        end
        count_port(0, u_top.u_bank_0.port0_kind, u_top.u_bank_0.port1_kind);
        count_port(1, u_top.u_bank_1.port0_kind, u_top.u_bank_1.port1_kind);
        count_port(2, u_top.u_bank_2.port0_kind, u_top.u_bank_2.port1_kind);
        count_port(3, u_top.u_bank_3.port0_kind, u_top.u_bank_3.port1_kind);
        count_port(4, u_top.u_bank_4.port0_kind, u_top.u_bank_4.port1_kind);
        count_port(5, u_top.u_bank_5.port0_kind, u_top.u_bank_5.port1_kind);
        count_port(6, u_top.u_bank_6.port0_kind, u_top.u_bank_6.port1_kind);
        count_port(7, u_top.u_bank_7.port0_kind, u_top.u_bank_7.port1_kind);
    end
end

// A write and a read of one address at one SRAM edge would return undefined
// data, so the ordering argument requires that it never happens.
task collision;
    input integer which;
    input         csb0;
    input         web0;
    input [7:0]   addr0;
    input         csb1;
    input [7:0]   addr1;
    begin
        if (!csb0 && !web0 && !csb1 && addr0 == addr1) begin
            $display("ERROR cycle %0d: bank %0d writes and reads address %0d at one edge", cycle, which, addr0);
            errors = errors + 1;
        end
    end
endtask

always @(negedge clk) begin
    if (rst_n) begin
        collision(0, u_top.u_bank_0.u_sram.u_macro.csb0, u_top.u_bank_0.u_sram.u_macro.web0, u_top.u_bank_0.u_sram.u_macro.addr0, u_top.u_bank_0.u_sram.u_macro.csb1, u_top.u_bank_0.u_sram.u_macro.addr1);
        collision(1, u_top.u_bank_1.u_sram.u_macro.csb0, u_top.u_bank_1.u_sram.u_macro.web0, u_top.u_bank_1.u_sram.u_macro.addr0, u_top.u_bank_1.u_sram.u_macro.csb1, u_top.u_bank_1.u_sram.u_macro.addr1);
        collision(2, u_top.u_bank_2.u_sram.u_macro.csb0, u_top.u_bank_2.u_sram.u_macro.web0, u_top.u_bank_2.u_sram.u_macro.addr0, u_top.u_bank_2.u_sram.u_macro.csb1, u_top.u_bank_2.u_sram.u_macro.addr1);
        collision(3, u_top.u_bank_3.u_sram.u_macro.csb0, u_top.u_bank_3.u_sram.u_macro.web0, u_top.u_bank_3.u_sram.u_macro.addr0, u_top.u_bank_3.u_sram.u_macro.csb1, u_top.u_bank_3.u_sram.u_macro.addr1);
        collision(4, u_top.u_bank_4.u_sram.u_macro.csb0, u_top.u_bank_4.u_sram.u_macro.web0, u_top.u_bank_4.u_sram.u_macro.addr0, u_top.u_bank_4.u_sram.u_macro.csb1, u_top.u_bank_4.u_sram.u_macro.addr1);
        collision(5, u_top.u_bank_5.u_sram.u_macro.csb0, u_top.u_bank_5.u_sram.u_macro.web0, u_top.u_bank_5.u_sram.u_macro.addr0, u_top.u_bank_5.u_sram.u_macro.csb1, u_top.u_bank_5.u_sram.u_macro.addr1);
        collision(6, u_top.u_bank_6.u_sram.u_macro.csb0, u_top.u_bank_6.u_sram.u_macro.web0, u_top.u_bank_6.u_sram.u_macro.addr0, u_top.u_bank_6.u_sram.u_macro.csb1, u_top.u_bank_6.u_sram.u_macro.addr1);
        collision(7, u_top.u_bank_7.u_sram.u_macro.csb0, u_top.u_bank_7.u_sram.u_macro.web0, u_top.u_bank_7.u_sram.u_macro.addr0, u_top.u_bank_7.u_sram.u_macro.csb1, u_top.u_bank_7.u_sram.u_macro.addr1);
    end
end

// Stimulus helpers
task wait_cycles;
    input integer count;
    integer index;
    begin
        for (index = 0; index < count; index = index + 1) begin
            @(negedge clk);
        end
    end
endtask

task fast_command;
    input [15:0] word;
    begin
        fcmd_valid = 1'b1;
        fcmd_data = word;
        @(negedge clk);
        fcmd_valid = 1'b0;
        fcmd_data = 16'd0;
    end
endtask

task wait_drained;
    integer limit;
    begin
        limit = 0;
        while ((written_count[0] < sent_count[0] || written_count[1] < sent_count[1]
                || written_count[2] < sent_count[2] || written_count[3] < sent_count[3]) && limit < 3000) begin
            @(negedge clk);
            limit = limit + 1;
        end
        wait_cycles(40);
    end
endtask

task check;
    input         condition;
    input [8*96-1:0] name;
    begin
        if (condition) begin
            $display("ok    %0s", name);
        end else begin
            $display("ERROR %0s", name);
            errors = errors + 1;
        end
    end
endtask

function [17:0] now;
    input integer lag;
    begin
        now = u_top.tcount - lag;
    end
endfunction

// Find the first segment of a wire among those sent so far
reg [31:0] segment_log [0:65535];
integer    segment_total = 0;

always @(negedge clk) begin
    if (rst_n && seg_valid) begin
        segment_log[segment_total % 65536] = seg_data;
        segment_total = segment_total + 1;
    end
end

function [31:0] last_segment_of;
    input [5:0] wire_number;
    integer index;
    begin
        last_segment_of = 32'hffffffff;
        for (index = 0; index < segment_total; index = index + 1) begin
            if (segment_log[index % 65536][31:26] == wire_number) begin
                last_segment_of = segment_log[index % 65536];
            end
        end
    end
endfunction

// Longest stay of a row in the request register; a lookup must read its
// address before its ring can take RING more writes
integer row_wait = 0;
integer row_wait_longest = 0;

always @(negedge clk) begin
    if (rst_n && u_top.u_builder.q_valid && !u_top.lookup_issue) begin
        row_wait = row_wait + 1;
        if (row_wait > row_wait_longest) begin
            row_wait_longest = row_wait;
        end
    end else begin
        row_wait = 0;
    end
end

// Latency probe
localparam TOP_LATENCY = 11;

integer probe = 0;
integer probe_start;
integer probe_end;

always @(negedge clk) begin
    if (probe && u_top.hit_valid[0] && probe_start < 0) begin
        probe_start = $time / 10;
    end
    if (probe && seg_valid && probe_end < 0) begin
        probe_end = $time / 10;
    end
end

// Test sequence
integer    part;
integer    ring;
integer    index;
integer    base;
integer    step;
integer    four_before;
integer    boundary_before;
integer    ready_low;
integer    last_time [0:WIRE_COUNT-1];
reg [31:0] segment;
reg [17:0] anchor;
integer    seed;
integer    local_wire;
integer    request;

always @(negedge clk) begin
    if (rst_n && u_top.hit_ready != 4'hf) begin
        ready_low = ready_low + 1;
    end
end

initial begin
    seed = 1;
    ready_low = 0;
    for (index = 0; index < 4; index = index + 1) begin
        sent_count[index] = 0;
        written_count[index] = 0;
    end
    for (index = 0; index < WIRE_COUNT; index = index + 1) begin
        ref_ptr[index] = 0;
        ref_fill[index] = 0;
        ref_newest[index] = 18'd0;
        last_time[index] = 0;
    end
    for (index = 0; index < 8; index = index + 1) begin
        left_pending[index] = 4'd0;
        right_pending[index] = 4'd0;
        lookups_port0[index] = 0;
        lookups_port1[index] = 0;
    end
    if ($value$plusargs("fault=%d", fault)) begin
        $display("fault %0d injected", fault);
    end

    // Seeded faults: ring 7 is never found by a left lookup (the check of
    // the same-cycle boundary must fail), or partition 0 is always ready
    // (the input buffer must overflow under the bank conflict)
    if (fault == 1) begin
        force u_top.u_builder.left_found[7] = 1'b0;
    end
    if (fault == 2) begin
        force u_top.u_crossbar.gen_partition[0].u_input_buffer.hit_ready = 1'b1;
    end

    // Reset and a window of 31
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(10);
    fast_command(16'h3050);
    fast_command(16'h4000 | WINDOW);
    wait_cycles(200);

    // Four partitions write four banks in one cycle
    four_before = four_write_cycles;
    anchor = now(30);
    send(0, 1, anchor, 13'd101, 1'b0);
    send(1, 3, anchor + 1, 13'd102, 1'b0);
    send(2, 5, anchor + 2, 13'd103, 1'b1);
    send(3, 7, anchor + 3, 13'd104, 1'b0);
    wait_drained;
    check(four_write_cycles == four_before + 1, "four writes to four banks in one cycle");

    // Neighbor segments inside one partition
    anchor = anchor + 8;
    send(0, 2, anchor, 13'd5, 1'b0);
    send(2, 4, anchor + 4, 13'd6, 1'b0);
    send(2, 6, anchor + 5, 13'd7, 1'b0);
    wait_drained;
    segment = last_segment_of(6'd2);
    check(segment[13] && !segment[12], "left match of wire 2 on wire 1");

    // Latency without contention, from hit_valid of the partition to
    // seg_valid at the pins
    probe_start = -1;
    probe_end = -1;
    probe = 1;
    send(0, 3, anchor + 6, 13'd8, 1'b0);
    wait_drained;
    probe = 0;
    $display("info  latency: record at the partition output in cycle %0d, its segment at the pins in cycle %0d (%0d cycles)",
             probe_start, probe_end, probe_end - probe_start);
    check(probe_end - probe_start == TOP_LATENCY, "latency from hit_valid to seg_valid is 11 cycles");

    // Same-cycle writes at the partition boundary 0|1: wire 7 and wire 8
    anchor = now(40);
    send(1, 0, anchor - 10, 13'd11, 1'b0);
    wait_drained;
    boundary_before = boundary_cycles;
    send(0, 7, anchor, 13'd12, 1'b0);
    send(1, 0, anchor + 3, 13'd13, 1'b0);
    wait_drained;
    check(boundary_cycles == boundary_before + 1, "wires 7 and 8 written in one cycle");
    segment = last_segment_of(6'd8);
    check(segment[13] && segment[11:6] == 6'd3, "wire 8 left lookup sees the same-cycle write of wire 7 (dt 3)");
    segment = last_segment_of(6'd7);
    check(segment[12] && segment[5:0] == 6'd10, "wire 7 right lookup does not see the write of wire 8 (dt 10, not -3)");

    // Four-way bank conflict at full merger rate: every partition sends
    // 24 records to its wire that lives in bank 0
    ready_low = 0;
    anchor = now(60);
    for (index = 0; index < 24; index = index + 1) begin
        send(0, 0, anchor + 2 * index, 13'd200 + index, 1'b0);
        send(1, 0, anchor + 2 * index + 1, 13'd300 + index, 1'b0);
        send(2, 0, anchor + 2 * index, 13'd400 + index, 1'b0);
        send(3, 0, anchor + 2 * index + 1, 13'd500 + index, 1'b0);
    end
    wait_drained;
    check(ready_low > 0, "hit_ready falls under the bank conflict");
    check(written_count[0] == sent_count[0] && written_count[1] == sent_count[1]
          && written_count[2] == sent_count[2] && written_count[3] == sent_count[3], "no record lost in the bank conflict");

    // Rate after the conflict: four partitions on four distinct banks
    anchor = now(40);
    for (index = 0; index < 32; index = index + 1) begin
        for (part = 0; part < 4; part = part + 1) begin
            send(part, (index + 2 * part) % 8, anchor + index, 13'd7, 1'b0);
        end
    end
    wait_cycles(6);
    measure = 1;
    wait_cycles(24);
    measure = 0;
    $display("info  distinct-bank stream: %0d writes in %0d cycles", window_writes, window_cycles);
    wait_drained;
    check(window_writes >= window_cycles, "write rate recovers to one or more per cycle");

    // Fill the rings of partition 3, then read them under random traffic of
    // partitions 0 to 2 (whose lookups also read partition 3's rings)
    anchor = now(100);
    for (index = 0; index < 12; index = index + 1) begin
        for (local_wire = 0; local_wire < 8; local_wire = local_wire + 1) begin
            send(3, local_wire, anchor + index * 8 + local_wire, $random(seed), $random(seed));
        end
    end
    wait_drained;
    for (request = 0; request < 600; request = request + 1) begin
        ring = 24 + ($random(seed) & 7);
        step = ($random(seed) & 32'h7fffffff) % ref_fill[ring];
        index = (ref_ptr[ring] + RING - 1 - step) % RING;
        u_top.u_readout.push(ring % 8, 64 * (ring / 8) + index, ref_word[ring][index]);
    end
    window_writes = 0;
    window_cycles = 0;
    measure = 1;
    for (step = 0; step < 600; step = step + 1) begin
        for (part = 0; part < 3; part = part + 1) begin
            if (($random(seed) & 3) != 0) begin
                local_wire = $random(seed) & 7;
                ring = part * 8 + local_wire;
                base = u_top.tcount - 40 - ($random(seed) & 15);
                if (base <= last_time[ring]) begin
                    base = last_time[ring] + 1;
                end
                last_time[ring] = base;
                send(part, local_wire, base, $random(seed), $random(seed));
            end
        end
        if (step == 300) begin
            fast_command(16'h1000);
        end else begin
            @(negedge clk);
        end
    end
    measure = 0;
    wait_drained;
    $display("info  random traffic of three partitions: %0d writes in %0d cycles", window_writes, window_cycles);

    // Urgent readout: wire 1 and wire 10 written in every cycle keep bank 2
    // busy with a write and a lookup, so reads of ring 26 wait for port 1
    index = u_top.u_readout.urgent_grants;
    for (request = 0; request < 24; request = request + 1) begin
        step = ($random(seed) & 32'h7fffffff) % ref_fill[26];
        u_top.u_readout.push(3'd2, 192 + (ref_ptr[26] + RING - 1 - step) % RING, ref_word[26][(ref_ptr[26] + RING - 1 - step) % RING]);
    end
    anchor = now(80);
    if (anchor <= last_time[1] || anchor <= last_time[10]) begin
        anchor = (last_time[1] > last_time[10] ? last_time[1] : last_time[10]) + 1;
    end
    for (step = 0; step < 60; step = step + 1) begin
        send(0, 1, anchor + step, 13'd9, 1'b0);
        send(1, 2, anchor + step, 13'd9, 1'b0);
    end
    last_time[1] = anchor + 59;
    last_time[10] = anchor + 59;
    wait_drained;
    check(u_top.u_readout.urgent_grants > index, "urgent readout takes port 1 from the lookups");

    // Saturation: all four partitions send as fast as they can, partition 3
    // on its wires 0 to 3, and the readout reads wires 28 to 31
    for (request = 0; request < 600; request = request + 1) begin
        ring = 28 + ($random(seed) & 3);
        step = ($random(seed) & 32'h7fffffff) % ref_fill[ring];
        index = (ref_ptr[ring] + RING - 1 - step) % RING;
        u_top.u_readout.push(ring % 8, 64 * (ring / 8) + index, ref_word[ring][index]);
    end
    window_writes = 0;
    window_cycles = 0;
    for (step = 0; step < 400; step = step + 1) begin
        for (part = 0; part < 4; part = part + 1) begin
            local_wire = (part == 3) ? ($random(seed) & 3) : ($random(seed) & 7);
            ring = part * 8 + local_wire;
            base = u_top.tcount - 100 + step / 2 - ($random(seed) & 7);
            if (base <= last_time[ring]) begin
                base = last_time[ring] + 1;
            end
            last_time[ring] = base;
            send(part, local_wire, base, $random(seed), 1'b0);
        end
    end
    wait_cycles(20);
    measure = 1;
    wait_cycles(300);
    measure = 0;
    wait_drained;
    $display("info  saturation: %0d writes in %0d cycles", window_writes, window_cycles);
    index = 0;
    while (u_top.u_readout.returned < 1200 && index < 20000) begin
        @(negedge clk);
        index = index + 1;
    end
    check(u_top.u_readout.returned == 1200 && u_top.u_readout.errors == 0, "1200 readout reads returned 4 cycles after their grant with the right words");
    $display("info  readout: %0d urgent grants, longest wait %0d cycles", u_top.u_readout.urgent_grants, u_top.u_readout.longest_wait);

    // Sweep: rings 5 and 6 hold times of one 4096-cycle block; with
    // tcount[17:12] 16 blocks later they stay, 17 blocks later they empty
    anchor = now(30);
    send(0, 5, anchor, 13'd1, 1'b0);
    send(0, 6, anchor + 1, 13'd2, 1'b0);
    wait_drained;
    force u_top.tcount = {anchor[17:12] + 6'd16, 12'd0};
    wait_cycles(70);
    check(u_top.ring_fill[5*7 +: 7] != 0 && u_top.ring_fill[6*7 +: 7] != 0, "sweep keeps rings 16 blocks old");
    force u_top.tcount = {anchor[17:12] + 6'd17, 12'd0};
    wait_cycles(70);
    check(u_top.ring_fill[5*7 +: 7] == 0 && u_top.ring_fill[6*7 +: 7] == 0, "sweep empties rings 17 blocks old");
    release u_top.tcount;
    ref_fill[5] = 0;
    ref_fill[6] = 0;
    wait_cycles(10);
    anchor = now(30);
    send(0, 4, anchor, 13'd3, 1'b0);
    wait_drained;

    // Summary
    $display("info  longest wait of a lookup row in the request register: %0d cycles", row_wait_longest);
    check(row_wait_longest + 2 < RING, "every lookup reads its ring before RING more writes can reach it");
    check(written_count[0] == sent_count[0] && written_count[1] == sent_count[1]
          && written_count[2] == sent_count[2] && written_count[3] == sent_count[3], "every record written exactly once, in order");
    check(checked_count == expected_count || drop_pulses > drops_at_match, "every expected segment seen, or missing after a drop flag");
    for (index = 0; index < 8; index = index + 1) begin
        $display("info  bank %0d lookups: port 0 %0d, port 1 %0d", index, lookups_port0[index], lookups_port1[index]);
        check(lookups_port0[index] > 0 && lookups_port1[index] > 0, "lookups on both ports of the bank");
    end
    $display("info  %0d writes, %0d cycles with four writes, %0d segments expected, %0d seen, %0d skipped after %0d drop pulses",
             writes_total, four_write_cycles, expected_count, segment_total, skipped_count, drop_pulses);
    errors = errors + u_top.u_readout.errors;
    if (errors == 0) begin
        $display("unit_top: PASS");
    end else begin
        $display("unit_top: FAIL, %0d errors", errors);
    end
    $finish;
end

endmodule
