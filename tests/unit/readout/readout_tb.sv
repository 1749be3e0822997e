// Unit testbench of the time base, the fast-command decoder and the readout
`timescale 1ns/1ps

module readout_tb;

localparam WIRES = 8;
localparam RINGS = 4 * WIRES;

// Clock and reset
logic clk = 1'b0;
logic rst_pin_n = 1'b0;
logic rst_n;

always #6.2375 clk = ~clk;

whf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_pin_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
);

// Pins and stimulus
logic        fcmd_valid = 1'b0;
logic [15:0] fcmd_data = 16'd0;
logic        l1a_valid = 1'b0;
logic [11:0] l1a_time = 12'd0;
logic        ro_ready = 1'b1;
logic        hit_dropped_pulse = 1'b0;
logic        seg_dropped_pulse = 1'b0;
logic        seg_dropped_at_trailer = 1'b0;
logic        hit_dropped_at_trailer = 1'b0;
logic        wr_req = 1'b0;
logic [5:0]  wr_ring = 6'd0;
logic [31:0] wr_word = 32'd0;
logic        grant_enable = 1'b1;
logic        ready_hold = 1'b0;
int          write_lag = 1;
string       ready_mode = "always";
string       grant_mode = "always";
bit          ready_toggle = 1'b0;
bit          ready_random = 1'b0;
bit          grant_random = 1'b0;
bit          grant_rare = 1'b0;

wire        bcr;
wire        ecr;
wire        discard;
wire [3:0]  cfg_valid;
wire [4:0]  cfg_addr;
wire [11:0] cfg_data;
wire [4:0]  seg_window;
wire [11:0] ro_offset;
wire [11:0] ro_width;
wire [11:0] ro_limit;
wire [17:0] tcount;
wire [17:0] mark_cur;
wire [17:0] mark_prev;
wire [11:0] time_now;
wire        seg_dropped;
wire        hit_dropped_any;

wire [RINGS*6-1:0] ring_wptr;
wire [RINGS*7-1:0] ring_fill;
wire [RINGS-1:0]   ring_write;
wire        rd_valid;
wire [2:0]  rd_bank;
wire [7:0]  rd_addr;
wire        rd_urgent;
wire        rd_grant;
wire        rd_rvalid;
wire [31:0] rd_rdata;
wire        ro_valid;
wire [31:0] ro_data;

whf_fcmd_decoder #(.WIRES(WIRES)) u_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .fcmd_valid(fcmd_valid),
    .fcmd_data(fcmd_data),
    .bcr(bcr),
    .ecr(ecr),
    .discard(discard),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .seg_window(seg_window),
    .ro_offset(ro_offset),
    .ro_width(ro_width),
    .ro_limit(ro_limit)
);

whf_timebase u_timebase (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bcr(bcr),
    .tcount(tcount),
    .mark_cur(mark_cur),
    .mark_prev(mark_prev),
    .time_now(time_now)
);

assign seg_dropped = seg_dropped_pulse | (seg_dropped_at_trailer & u_readout.u_scan.trailer_push);
assign hit_dropped_any = hit_dropped_pulse | (hit_dropped_at_trailer & u_readout.u_scan.trailer_push);

whf_readout #(.WIRES(WIRES)) u_readout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .l1a_valid(l1a_valid),
    .l1a_time(l1a_time),
    .ecr(ecr),
    .tcount(tcount),
    .mark_cur(mark_cur),
    .mark_prev(mark_prev),
    .ro_offset(ro_offset),
    .ro_width(ro_width),
    .ro_limit(ro_limit),
    .hit_dropped_any(hit_dropped_any),
    .seg_dropped(seg_dropped),
    .discard(discard),
    .ring_wptr(ring_wptr),
    .ring_fill(ring_fill),
    .ring_write(ring_write),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_urgent(rd_urgent),
    .rd_grant(rd_grant),
    .rd_rvalid(rd_rvalid),
    .rd_rdata(rd_rdata),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_ready(ro_ready)
);

// Writes timed from the read port: one write to trigger_ring in the grant
// cycle of trigger_bank/trigger_addr (delay 0) or in the cycle after it
// (delay 1)
logic        trigger_armed = 1'b0;
logic        trigger_delay = 1'b0;
logic [5:0]  trigger_ring = 6'd0;
logic [2:0]  trigger_bank = 3'd0;
logic [7:0]  trigger_addr = 8'd0;
logic        trigger_hit = 1'b0;
logic        trigger_late = 1'b0;
wire         trigger_now = trigger_armed && rd_valid && rd_grant && rd_bank == trigger_bank && rd_addr == trigger_addr;
wire         trigger_write = trigger_delay ? trigger_late : trigger_now;

always @(posedge clk) begin
    trigger_late <= trigger_now;
    if (trigger_now) begin
        trigger_hit <= 1'b1;
    end
end

ring_standin #(.WIRES(WIRES)) u_rings (
    .clk(clk),
    .rst_n(rst_n),
    .write_lag(write_lag),
    .grant_enable(grant_enable),
    .wr_req(wr_req | trigger_write),
    .wr_ring(trigger_write ? trigger_ring : wr_ring),
    .wr_word(trigger_write ? {1'b1, tcount, 13'd1} : wr_word),
    .ring_wptr(ring_wptr),
    .ring_fill(ring_fill),
    .ring_write(ring_write),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_urgent(rd_urgent),
    .rd_grant(rd_grant),
    .rd_rvalid(rd_rvalid),
    .rd_rdata(rd_rdata)
);

// Bookkeeping
int          errors = 0;
int          discards = 0;
int          max_used = 0;
int          urgent_grants = 0;
int          wait_run = 0;
logic [31:0] got [$];
logic [31:0] expected [$];

task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", tcount, what);
endtask

// Monitors start with the first reset, because a simulator may start from
// a random state with rst_n high
bit live = 1'b0;

always @(posedge clk) begin
    if (!rst_n) begin
        live <= 1'b1;
    end
end

// Readout words taken
always @(posedge clk) begin
    if (live && rst_n && ro_valid && ro_ready) begin
        if ($isunknown(ro_data)) begin
            fail("unknown bits on ro_data");
        end
        got.push_back(ro_data);
    end
end

// Time base: time_now is tcount - 2 in every cycle
always @(posedge clk) begin
    if (live && rst_n && time_now !== tcount[11:0] - 12'd2) begin
        fail($sformatf("time_now %0d with tcount %0d", time_now, tcount));
    end
end

// Read port: urgent exactly after eight cycles of waiting
always @(posedge clk) begin
    if (live && rst_n) begin
        if (rd_urgent !== (rd_valid && wait_run >= 8)) begin
            fail($sformatf("rd_urgent %b after %0d waiting cycles", rd_urgent, wait_run));
        end
        if (rd_valid && rd_grant && rd_urgent) begin
            urgent_grants++;
        end
        if (rd_valid && !rd_grant) begin
            wait_run <= wait_run + 1;
        end else begin
            wait_run <= 0;
        end
    end
end

// Readout FIFO never overflows
always @(posedge clk) begin
    if (live && rst_n) begin
        if (u_readout.u_scan.used > max_used) begin
            max_used = u_readout.u_scan.used;
        end
        if (u_readout.u_scan.used > 16) begin
            fail("credit count above 16");
        end
        if (u_readout.fifo_push && (u_readout.u_fifo.write_ptr - u_readout.u_fifo.read_ptr) == 5'd16) begin
            fail("push into a full readout FIFO");
        end
    end
end

always @(posedge clk) begin
    if (live && rst_n && discard) begin
        discards++;
    end
end

int lost_pulses = 0;

always @(posedge clk) begin
    if (live && rst_n && u_readout.accept_lost) begin
        lost_pulses++;
    end
end

// An event starts only once tcount has passed its window end by 128
int          pops = 0;
logic [17:0] first_pop_margin;

always @(posedge clk) begin
    if (live && rst_n && u_readout.pop) begin
        logic [17:0] margin;
        margin = tcount - u_readout.head_end;
        if (margin[17] || margin < 18'd128) begin
            fail($sformatf("event started %0d cycles after its window end", $signed(margin)));
        end
        if (pops == 0) begin
            first_pop_margin = margin;
        end
        pops++;
    end
end

// ro_ready and grant patterns
always @(posedge clk) begin
    #1;
    if (ready_hold) begin
        ro_ready = 1'b0;
    end else if (ready_toggle) begin
        ro_ready = ~ro_ready;
    end else if (ready_random) begin
        ro_ready = ($urandom % 3) != 0;
    end else begin
        ro_ready = 1'b1;
    end
    if (grant_random) begin
        grant_enable = ($urandom % 2) != 0;
    end else if (grant_rare) begin
        grant_enable = ($urandom % 12) == 0;
    end else begin
        grant_enable = 1'b1;
    end
end

// Stimulus tasks
task automatic next_cycle();
    @(posedge clk);
    #2;
endtask

task automatic goto_cycle(input int cycle);
    while (tcount != cycle[17:0]) begin
        next_cycle();
    end
endtask

task automatic reset_design();
    rst_pin_n = 1'b0;
    repeat (16) next_cycle();
    rst_pin_n = 1'b1;
    while (!rst_n) begin
        next_cycle();
    end
    if (tcount !== 18'd0 || time_now !== 12'hffe || mark_cur !== 18'd0 || mark_prev !== 18'd0) begin
        fail("time base not at its reset values in cycle 0");
    end
endtask

task automatic send_fcmd(input logic [15:0] word);
    fcmd_valid = 1'b1;
    fcmd_data = word;
    next_cycle();
    fcmd_valid = 1'b0;
    fcmd_data = 16'd0;
endtask

task automatic cfg_write(input logic [11:0] addr, input logic [11:0] data);
    send_fcmd({4'h3, addr});
    send_fcmd({4'h4, data});
endtask

task automatic send_l1a(input logic [11:0] t);
    l1a_valid = 1'b1;
    l1a_time = t;
    next_cycle();
    l1a_valid = 1'b0;
endtask

task automatic write_hit(input int ring, input int hit_time, input int charge, input bit pile);
    logic [17:0] time_bits;
    logic [12:0] charge_bits;
    time_bits = hit_time[17:0];
    charge_bits = charge[12:0];
    wr_req = 1'b1;
    wr_ring = ring[5:0];
    wr_word = {pile, time_bits, charge_bits};
    next_cycle();
    wr_req = 1'b0;
endtask

// Reference conversion, written from the definition of t_a
task automatic convert(input int cycle, input logic [11:0] t, input logic [17:0] current, input logic [17:0] previous,
                       output logic [17:0] accept_point, output logic [17:0] mark);
    logic [17:0] since;
    logic [11:0] back;
    logic [17:0] prior;
    since = cycle[17:0] - current;
    back = since[11:0] - t;
    if ({6'd0, back} <= since) begin
        accept_point = cycle[17:0] - {6'd0, back};
        mark = current;
    end else begin
        prior = current - 18'd1;
        since = prior - previous;
        back = since[11:0] - t;
        accept_point = prior - {6'd0, back};
        mark = previous;
    end
endtask

// Expected records of one ring, newest first, from the ring contents.
// examined counts the reads a scan needs, and ended_early the rings that
// end on an older entry.
int examined = 0;
int ended_early = 0;

task automatic expect_ring(input int r, input logic [17:0] start, input logic [17:0] stop, input logic [17:0] mark,
                           inout int count);
    logic [5:0] index;
    bit         ended;
    index = u_rings.wptr[r] - 6'd1;
    ended = 1'b0;
    for (int k = 0; k < u_rings.fill[r] && !ended; k++) begin
        logic [31:0] word;
        logic [17:0] entry_time;
        logic [17:0] from_start;
        logic [17:0] from_stop;
        logic [11:0] rel;
        logic [5:0]  wire_bits;
        word = u_rings.mirror[r][index];
        entry_time = word[30:13];
        from_start = entry_time - start;
        from_stop = entry_time - stop;
        examined++;
        if (from_start[17]) begin
            ended_early++;
            ended = 1'b1;
        end else if (from_stop[17]) begin
            rel = entry_time[11:0] - mark[11:0];
            wire_bits = r[5:0];
            expected.push_back({word[31], wire_bits, rel, word[12:0]});
            count++;
        end
        index = index - 6'd1;
    end
endtask

// Expected words of one uncut event from the ring contents. flags is
// {hits dropped, segments dropped, ring overwritten, accept lost,
// data lost, packet discarded}; rings_read cuts the scan for data lost.
task automatic expect_event(input logic [11:0] t, input logic [12:0] number, input logic [17:0] start,
                            input logic [17:0] stop, input logic [17:0] mark, input logic [5:0] flags,
                            input int rings_read);
    int count;
    expected.push_back({1'b0, 6'd63, t, number});
    count = 0;
    for (int r = 0; r < rings_read; r++) begin
        expect_ring(r, start, stop, mark, count);
    end
    expected.push_back({1'b1, 6'd63, count[11:0], flags, 1'b0, number[5:0]});
endtask

task automatic wait_quiet(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
        next_cycle();
        if (u_readout.u_scan.state == 3'd0 && !ro_valid && !u_readout.u_queue.head_valid_q) begin
            quiet++;
        end else begin
            quiet = 0;
        end
    end
endtask

task automatic compare_words(input string name);
    if (got.size() != expected.size()) begin
        fail($sformatf("%s: %0d words read out, %0d expected", name, got.size(), expected.size()));
    end
    for (int i = 0; i < got.size() && i < expected.size(); i++) begin
        if (got[i] !== expected[i]) begin
            fail($sformatf("%s: word %0d is %h, expected %h", name, i, got[i], expected[i]));
        end
    end
endtask

// Watchdog
initial begin
    #(12.475 * 400000);
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
end

// Tests
string test;
int    number_seen;

// Marks 100,000 and 107,128, T = 20, offset 100, width 60: window
// [107,048, 107,108) against the current mark
task automatic test_convert();
    reset_design();
    cfg_write(12'h051, 12'd100);
    cfg_write(12'h052, 12'd60);
    goto_cycle(100000);
    send_fcmd(16'h1000);
    goto_cycle(107128);
    send_fcmd(16'h1000);
    next_cycle();
    if (mark_prev !== 18'd100000 || mark_cur !== 18'd107128) begin
        fail($sformatf("marks %0d %0d", mark_prev, mark_cur));
    end
    goto_cycle(107160);
    write_hit(5, 107040, 100, 0);
    write_hit(5, 107047, 101, 0);
    write_hit(5, 107048, 102, 1);
    write_hit(12, 107050, 8191, 0);
    write_hit(5, 107100, 103, 0);
    write_hit(31, 107100, 104, 1);
    write_hit(5, 107107, 105, 0);
    write_hit(5, 107108, 106, 0);
    write_hit(5, 107150, 107, 0);
    goto_cycle(107200);
    send_l1a(12'd20);
    while (!u_readout.accept_valid) begin
        next_cycle();
    end
    if (u_readout.accept_start !== 18'd107048 || u_readout.accept_end !== 18'd107108
        || u_readout.accept_mark !== 12'(107128) || u_readout.accept_number !== 13'd0) begin
        fail($sformatf("queued window [%0d, %0d) mark %h number %0d", u_readout.accept_start,
                       u_readout.accept_end, u_readout.accept_mark, u_readout.accept_number));
    end
    expect_event(12'd20, 13'd0, 18'd107048, 18'd107108, 18'd107128, 6'd0, RINGS);
    wait_quiet(50);
    compare_words("convert");
    if (got.size() != 7) begin
        fail("expected five records");
    end
endtask

// Accept 22 cycles after a bunch-counter reset, read against the previous
// mark, and a hit before the reset read out after it (record time 3022).
// Then an accept with a bunch-counter reset in the same pin cycle, and one
// with an event-counter reset in the same pin cycle.
task automatic test_early();
    logic [17:0] point;
    logic [17:0] mark;
    reset_design();
    cfg_write(12'h051, 12'd10);
    cfg_write(12'h052, 12'd20);
    goto_cycle(100000);
    send_fcmd(16'h1000);
    goto_cycle(107128);
    send_fcmd(16'h1000);
    write_hit(7, 107100, 10, 0);
    write_hit(7, 107118, 11, 0);
    write_hit(7, 107127, 12, 0);
    write_hit(7, 107128, 13, 0);
    goto_cycle(107150);
    send_l1a(12'd3022);
    convert(107150, 12'd3022, 18'd107128, 18'd100000, point, mark);
    if (point !== 18'd107118 || mark !== 18'd100000) begin
        fail("reference conversion");
    end
    expect_event(12'd3022, 13'd0, 18'd107108, 18'd107128, 18'd100000, 6'd0, RINGS);
    if (expected[1] !== {1'b0, 6'd7, 12'd3031, 13'd12} || expected[2] !== {1'b0, 6'd7, 12'd3022, 13'd11}) begin
        fail("reference records");
    end

    // Accept and bunch-counter reset in one pin cycle
    goto_cycle(109995);
    write_hit(9, 109990, 20, 0);
    goto_cycle(110000);
    fcmd_valid = 1'b1;
    fcmd_data = 16'h1000;
    send_l1a(12'd2862);
    fcmd_valid = 1'b0;
    expect_event(12'd2862, 13'd1, 18'd109980, 18'd110000, 18'd107128, 6'd0, RINGS);
    if (expected[5] !== {1'b0, 6'd9, 12'd2862, 13'd20}) begin
        fail("reference record after the reset");
    end

    // Accept and event-counter reset in one pin cycle
    goto_cycle(111000);
    fcmd_valid = 1'b1;
    fcmd_data = 16'h2000;
    send_l1a(12'd990);
    fcmd_valid = 1'b0;
    expect_event(12'd990, 13'd0, 18'd110980, 18'd111000, 18'd110000, 6'd0, RINGS);
    goto_cycle(111010);
    send_l1a(12'd1000);
    expect_event(12'd1000, 13'd1, 18'd110990, 18'd111010, 18'd110000, 6'd0, RINGS);
    wait_quiet(50);
    compare_words("early");
endtask

// Nine accepts while none can start: the ninth is lost, still numbered,
// and the next trailer flags it
task automatic test_lost();
    reset_design();
    goto_cycle(960);
    write_hit(2, 950, 55, 0);
    goto_cycle(1000);
    for (int i = 0; i < 9; i++) begin
        send_l1a(tcount[11:0]);
    end
    repeat (10) next_cycle();
    if (lost_pulses != 1) begin
        fail($sformatf("%0d lost accepts reported", lost_pulses));
    end

    // The first event starts in cycle 968 + 128. An accept queued in that
    // very cycle finds the queue full but takes the place that the start frees.
    goto_cycle(1092);
    send_l1a(12'd1092);
    repeat (8) next_cycle();
    if (pops != 1 || first_pop_margin != 18'd128 || lost_pulses != 1) begin
        fail($sformatf("queue full at the first start: %0d starts, margin %0d, %0d lost", pops, first_pop_margin,
                       lost_pulses));
    end
    goto_cycle(1200);
    send_l1a(12'd1200);
    for (int i = 0; i < 8; i++) begin
        expect_event(12'(1000 + i), 13'(i), 18'(1000 + i - 64), 18'(1000 + i - 32), 18'd0,
                     (i == 0) ? 6'b000100 : 6'd0, RINGS);
    end
    expect_event(12'd1092, 13'd9, 18'd1028, 18'd1060, 18'd0, 6'd0, RINGS);
    expect_event(12'd1200, 13'd10, 18'd1136, 18'd1168, 18'd0, 6'd0, RINGS);
    wait_quiet(50);
    compare_words("lost");
    if (lost_pulses != 1) begin
        fail($sformatf("%0d lost accepts reported", lost_pulses));
    end
endtask

// Long events under back-pressure. With +ready=toggle ro_ready changes
// every cycle; the stream must equal the expected one word for word.
// +spacing sets the cycles between accepts and +hit_rate one hit per so
// many cycles on average.
logic [17:0] pending_start [$];
logic [17:0] pending_stop [$];
logic [17:0] pending_mark [$];
logic [11:0] pending_time [$];
logic [12:0] pending_number [$];

bit          stream_active = 1'b0;
logic [17:0] stream_start;
logic [17:0] stream_stop;
logic [17:0] stream_mark;
logic [12:0] stream_number;
int          stream_count;

// Each ring is expected as it stands when its scan begins
always @(posedge clk) begin
    if (stream_active && live && rst_n) begin
        if (u_readout.pop) begin
            stream_start = pending_start.pop_front();
            stream_stop = pending_stop.pop_front();
            stream_mark = pending_mark.pop_front();
            stream_number = pending_number.pop_front();
            stream_count = 0;
            expected.push_back({1'b0, 6'd63, pending_time.pop_front(), stream_number});
        end
        if (u_readout.u_scan.state == 3'd2 && !u_readout.u_scan.start_too_old) begin
            expect_ring(u_readout.u_scan.ring, stream_start, stream_stop, stream_mark, stream_count);
        end
        if (u_readout.u_scan.trailer_push) begin
            expected.push_back({1'b1, 6'd63, stream_count[11:0], 6'd0, 1'b0, stream_number[5:0]});
        end
    end
end

task automatic test_stream();
    int last_time [RINGS];
    int number;
    int spacing;
    int hit_rate;
    if (!$value$plusargs("spacing=%d", spacing)) begin
        spacing = 1700;
    end
    if (!$value$plusargs("hit_rate=%d", hit_rate)) begin
        hit_rate = 4;
    end
    stream_active = 1'b1;
    reset_design();
    cfg_write(12'h051, 12'd1500);
    cfg_write(12'h052, 12'd1400);
    for (int r = 0; r < RINGS; r++) begin
        last_time[r] = 0;
    end
    number = 0;
    while (number < 7) begin
        if (tcount % spacing == 1000) begin
            logic [17:0] point;
            logic [17:0] mark;
            logic [11:0] t;
            t = tcount[11:0] - 12'($urandom % 50);
            convert(tcount, t, mark_cur, mark_prev, point, mark);
            pending_time.push_back(t);
            pending_number.push_back(13'(number));
            pending_start.push_back(point - 18'd1500);
            pending_stop.push_back(point - 18'd100);
            pending_mark.push_back(mark);
            number++;
            send_l1a(t);
        end else if (tcount > 100 && ($urandom % hit_rate) == 0) begin
            int r;
            int hit_time;
            r = $urandom % RINGS;
            hit_time = tcount - ($urandom % 20);
            if (hit_time <= last_time[r]) begin
                hit_time = last_time[r] + 1;
            end
            if (hit_time <= tcount) begin
                last_time[r] = hit_time;
                write_hit(r, hit_time, $urandom % 8192, $urandom % 2);
            end else begin
                next_cycle();
            end
        end else begin
            next_cycle();
        end
    end
    wait_quiet(50);
    compare_words("stream");
    if (expected.size() < 7 * 2 + 200) begin
        fail($sformatf("workload too small: %0d events, %0d words", number, expected.size()));
    end
    // A ring stops issuing reads a few cycles after its end is known
    if (u_rings.reads > examined + 7 * ended_early) begin
        fail($sformatf("%0d reads for %0d entries examined", u_rings.reads, examined));
    end
    $display("stream: %0d words, %0d reads for %0d entries, %0d urgent grants, credit peak %0d", got.size(),
             u_rings.reads, examined, urgent_grants, max_used);
endtask

// Configuration packets cut by reset, by a gap and by another command
logic [20:0] cfg_seen [$];

always @(posedge clk) begin
    if (live && rst_n) begin
        for (int p = 0; p < 4; p++) begin
            if (cfg_valid[p]) begin
                cfg_seen.push_back({p[3:0], cfg_addr, cfg_data});
            end
        end
    end
end

task automatic test_packet();
    logic [17:0] bcr_cycle;

    // Address in the last reset cycle, data in cycle 0
    rst_pin_n = 1'b0;
    repeat (16) next_cycle();
    rst_pin_n = 1'b1;
    next_cycle();
    fcmd_valid = 1'b1;
    fcmd_data = 16'h3051;
    next_cycle();
    if (!rst_n || tcount !== 18'd0) begin
        fail("reset release not where expected");
    end
    fcmd_data = 16'h4011;
    next_cycle();
    fcmd_valid = 1'b0;
    repeat (4) next_cycle();
    if (ro_offset !== 12'd64 || discards != 1) begin
        fail($sformatf("packet cut by reset: offset %0d, %0d discards", ro_offset, discards));
    end

    // Gap after the address
    send_fcmd(16'h3051);
    next_cycle();
    send_fcmd(16'h4011);
    repeat (3) next_cycle();
    if (ro_offset !== 12'd64 || discards != 3) begin
        fail($sformatf("packet cut by a gap: offset %0d, %0d discards", ro_offset, discards));
    end

    // Bunch-counter reset right after an address still acts
    send_fcmd(16'h3051);
    bcr_cycle = tcount;
    send_fcmd(16'h1000);
    repeat (3) next_cycle();
    if (mark_cur !== bcr_cycle || discards != 4 || ro_offset !== 12'd64) begin
        fail($sformatf("packet cut by a command: mark %0d (%0d), %0d discards", mark_cur, bcr_cycle, discards));
    end

    // Complete packets, one after a discarded address
    cfg_write(12'h052, 12'h050);
    send_fcmd(16'h3052);
    cfg_write(12'h051, 12'h030);
    send_fcmd(16'h4123);
    repeat (3) next_cycle();
    if (ro_width !== 12'h050 || ro_offset !== 12'h030 || discards != 6) begin
        fail($sformatf("complete packets: width %h offset %h, %0d discards", ro_width, ro_offset, discards));
    end

    // Partition and segment registers
    cfg_write(12'h013, 12'h828);
    cfg_write(12'h042, 12'h005);
    cfg_write(12'h044, 12'h009);
    cfg_write(12'h050, 12'h007);
    cfg_write(12'h020, 12'h001);
    cfg_write(12'h007, 12'h003);
    cfg_write(12'h01f, 12'h3ff);
    repeat (3) next_cycle();
    begin
        logic [20:0] want [0:7];
        logic [20:0] seen;
        want[0] = {4'd2, 5'd3, 12'h828};
        want[1] = {4'd2, 5'd16, 12'h005};
        want[2] = {4'd0, 5'd17, 12'h009};
        want[3] = {4'd1, 5'd17, 12'h009};
        want[4] = {4'd2, 5'd17, 12'h009};
        want[5] = {4'd3, 5'd17, 12'h009};
        want[6] = {4'd0, 5'd7, 12'h003};
        want[7] = {4'd3, 5'd7, 12'h3ff};
        if (cfg_seen.size() != 8 || seg_window !== 5'd7) begin
            fail($sformatf("partition writes: %0d seen, window %0d", cfg_seen.size(), seg_window));
        end
        for (int i = 0; i < cfg_seen.size() && i < 8; i++) begin
            seen = cfg_seen[i];
            if (seen !== want[i]) begin
                fail($sformatf("partition write %0d is %h, expected %h", i, seen, want[i]));
            end
        end
    end

    // The first trailer reports the discards and a dropped hit; a dropped
    // hit and a dropped segment in the trailer's own cycle go to the second
    hit_dropped_pulse = 1'b1;
    next_cycle();
    hit_dropped_pulse = 1'b0;
    seg_dropped_at_trailer = 1'b1;
    hit_dropped_at_trailer = 1'b1;
    goto_cycle(600);
    begin
        logic [17:0] point;
        logic [17:0] mark;
        convert(600, 12'(600 - bcr_cycle), mark_cur, mark_prev, point, mark);
        expect_event(12'(600 - bcr_cycle), 13'd0, point - 18'h30, point + 18'h20, mark, 6'b100001, RINGS);
        send_l1a(12'(600 - bcr_cycle));
        while (!u_readout.u_scan.trailer_push) begin
            next_cycle();
        end
        next_cycle();
        seg_dropped_at_trailer = 1'b0;
        hit_dropped_at_trailer = 1'b0;
        goto_cycle(800);
        convert(800, 12'(700 - bcr_cycle), mark_cur, mark_prev, point, mark);
        expect_event(12'(700 - bcr_cycle), 13'd1, point - 18'h30, point + 18'h20, mark, 6'b110000, RINGS);
        send_l1a(12'(700 - bcr_cycle));
    end
    wait_quiet(50);
    compare_words("packet");
endtask

// Ring overwritten: a full ring read to its oldest entry without writes
// sets no flag; a ring written at every cycle under the scan sets it, and
// the records sent before are the newest entries of the snapshot
logic [31:0] snapshot [$];

task automatic test_overwrite();
    int sent;
    int first;
    logic [5:0] index;
    reset_design();
    cfg_write(12'h051, 12'd3000);
    cfg_write(12'h052, 12'd2900);
    for (int i = 0; i < 64; i++) begin
        goto_cycle(250 + 30 * i);
        write_hit(3, 250 + 30 * i, i, 0);
    end
    write_hit(4, 2200, 77, 0);
    goto_cycle(3200);
    send_l1a(12'd3200);
    expect_event(12'd3200, 13'd0, 18'd200, 18'd3100, 18'd0, 6'd0, RINGS);
    wait_quiet(20);
    compare_words("overwrite, full ring");

    got.delete();
    expected.delete();
    send_l1a(tcount[11:0]);
    while (!(u_readout.u_scan.state == 3'd2 && u_readout.u_scan.ring == 6'd3)) begin
        next_cycle();
    end
    index = u_rings.wptr[3] - 6'd1;
    for (int k = 0; k < 64; k++) begin
        snapshot.push_back(u_rings.mirror[3][index]);
        index = index - 6'd1;
    end
    next_cycle();
    repeat (80) begin
        write_hit(3, tcount, 4000, 1);
    end
    wait_quiet(20);
    sent = 0;
    for (int i = 1; i < got.size() - 1; i++) begin
        logic [31:0] word;
        word = got[i];
        if (word[30:25] == 6'd3) begin
            logic [31:0] want;
            want = snapshot[sent];
            if (word !== {want[31], 6'd3, want[24:13], want[12:0]}) begin
                fail($sformatf("overwritten ring: record %0d is %h, snapshot %h", sent, word, want));
            end
            sent++;
        end
    end
    begin
        logic [31:0] trailer;
        logic [31:0] last_record;
        trailer = got[got.size()-1];
        last_record = got[got.size()-2];
        if (got.size() < 3 || trailer[10] !== 1'b1 || sent >= 64) begin
            fail($sformatf("overwritten ring: %0d records of ring 3, trailer %h", sent, trailer));
        end
        if (last_record[30:25] != 6'd4) begin
            fail("ring 4 not read after the overwritten ring");
        end
    end
    $display("overwrite: %0d of 64 records sent before the flag, %0d same-edge reads in the stand-in",
             sent, u_rings.conflicts);

    // A ring that ends at an older entry sets no flag, even when the reads
    // already in flight behind that entry are overwritten. Only with every
    // read granted at once is the older entry reached before the writes.
    if (!grant_random) begin
        wait_quiet(20);
        got.delete();
        expected.delete();
        first = tcount;
        for (int i = 0; i < 64; i++) begin
            write_hit(6, first - ((i < 35) ? 2990 : 1000) + i, i, 0);
        end
        goto_cycle(tcount + 20);
        first = tcount;
        send_l1a(12'(first));
        while (!(u_readout.u_scan.state == 3'd2 && u_readout.u_scan.ring == 6'd6)) begin
            next_cycle();
        end
        expect_event(12'(first), 13'd2, 18'(first - 3000), 18'(first - 100), 18'd0, 6'd0, RINGS);
        next_cycle();
        repeat (80) begin
            write_hit(6, tcount, 4000, 1);
        end
        wait_quiet(20);
        compare_words("overwrite, ring ended before the overwritten reads");
    end
endtask

// Data lost: the output is held for more than 2^15 cycles in the middle of
// an event; the next ring and the next event find their window start too old
task automatic test_datalost();
    reset_design();
    cfg_write(12'h051, 12'd100);
    cfg_write(12'h052, 12'd90);
    ready_hold = 1'b1;
    for (int i = 0; i < 20; i++) begin
        goto_cycle(1000 + i);
        write_hit(0, 1000 + i, i, 0);
    end
    write_hit(1, 1005, 99, 0);
    goto_cycle(1100);
    send_l1a(12'd1100);
    goto_cycle(1110);
    send_l1a(12'd1110);
    expect_event(12'd1100, 13'd0, 18'd1000, 18'd1090, 18'd0, 6'b000010, 1);
    expect_event(12'd1110, 13'd1, 18'd1010, 18'd1100, 18'd0, 6'b000010, 0);
    goto_cycle(1100 + 32768 + 200);
    if (!ro_valid || ro_data !== expected[0]) begin
        fail("the first word is not offered while ro_ready is low");
    end
    ready_hold = 1'b0;
    wait_quiet(50);
    compare_words("data lost");
endtask

// Overwrite check at its boundary, one event per case: a full ring read
// to its oldest entry, whose slot takes the first write after the
// snapshot. The write comes in the grant cycle of that read (ring 10), one
// cycle before it (ring 11, timed from the grant of entry 62), two cycles
// before it (ring 12, from entry 61), or one cycle after it (ring 13). Only
// the last case reads the oldest entry. The rings are filled 3500 cycles
// apart, so each window holds one ring.
task automatic test_boundary();
    int          k;
    int          count;
    int          accept;
    logic [31:0] word;
    reset_design();
    cfg_write(12'h051, 12'd3000);
    cfg_write(12'h052, 12'd2900);
    for (int r = 10; r < 14; r++) begin
        goto_cycle(200 + 3500 * (r - 10));
        for (int i = 0; i < 64; i++) begin
            write_hit(r, tcount, 100 * r + i, 0);
        end
        accept = tcount + 110;
        goto_cycle(accept);
        send_l1a(12'(accept));
        expected.push_back({1'b0, 6'd63, 12'(accept), 13'(r - 10)});
        k = (r == 11) ? 62 : ((r == 12) ? 61 : 63);
        while (!(u_readout.u_scan.state == 3'd2 && u_readout.u_scan.ring == r[5:0])) begin
            next_cycle();
        end
        trigger_ring = r[5:0];
        trigger_bank = r[2:0];
        trigger_addr = {2'd1, u_rings.wptr[r] - 6'(k + 1)};
        trigger_delay = (r == 13);
        trigger_hit = 1'b0;
        trigger_armed = 1'b1;
        count = (r == 13) ? 64 : 63;
        for (int j = 0; j < count; j++) begin
            word = u_rings.mirror[r][u_rings.wptr[r] - 6'(j + 1)];
            expected.push_back({word[31], r[5:0], word[24:13], word[12:0]});
        end
        expected.push_back({1'b1, 6'd63, count[11:0], (r == 13) ? 6'd0 : 6'b001000, 1'b0, 6'(r - 10)});
        while (!trigger_hit) begin
            next_cycle();
        end
        trigger_armed = 1'b0;
        wait_quiet(20);
    end
    compare_words("boundary");
    $display("boundary: %0d same-edge reads in the stand-in", u_rings.conflicts);
endtask

// Cut on the last record before an overwritten entry: limit 63 on a full
// ring whose oldest slot is written in the grant cycle of its read. That
// read is still in flight when the 63rd record is sent, so the trailer
// says cut and not ring overwritten.
task automatic test_cutoverwrite();
    int          accept;
    logic [31:0] word;
    reset_design();
    cfg_write(12'h051, 12'd3000);
    cfg_write(12'h052, 12'd2900);
    cfg_write(12'h053, 12'd63);
    goto_cycle(200);
    for (int i = 0; i < 64; i++) begin
        write_hit(10, tcount, 1000 + i, 0);
    end
    accept = tcount + 110;
    goto_cycle(accept);
    send_l1a(12'(accept));
    expected.push_back({1'b0, 6'd63, 12'(accept), 13'd0});
    while (!(u_readout.u_scan.state == 3'd2 && u_readout.u_scan.ring == 6'd10)) begin
        next_cycle();
    end
    trigger_ring = 6'd10;
    trigger_bank = 3'd2;
    trigger_addr = {2'd1, u_rings.wptr[10] - 6'd64};
    trigger_delay = 1'b0;
    trigger_hit = 1'b0;
    trigger_armed = 1'b1;
    for (int j = 0; j < 63; j++) begin
        word = u_rings.mirror[10][u_rings.wptr[10] - 6'(j + 1)];
        expected.push_back({word[31], 6'd10, word[24:13], word[12:0]});
    end
    expected.push_back({1'b1, 6'd63, 12'd63, 6'd0, 1'b1, 6'd0});
    while (!trigger_hit) begin
        next_cycle();
    end
    trigger_armed = 1'b0;
    wait_quiet(20);
    compare_words("cut before an overwritten entry");
endtask

initial begin
    if (!$value$plusargs("test=%s", test)) begin
        test = "convert";
    end
    if (!$value$plusargs("write_lag=%d", write_lag)) begin
        write_lag = 1;
    end
    if (!$value$plusargs("ready=%s", ready_mode)) begin
        ready_mode = "always";
    end
    if (!$value$plusargs("grant=%s", grant_mode)) begin
        grant_mode = "always";
    end
    ready_toggle = (ready_mode == "toggle");
    ready_random = (ready_mode == "random");
    grant_random = (grant_mode == "random");
    grant_rare = (grant_mode == "rare");
    if (test == "convert") begin
        test_convert();
    end else if (test == "early") begin
        test_early();
    end else if (test == "lost") begin
        test_lost();
    end else if (test == "stream") begin
        test_stream();
    end else if (test == "packet") begin
        test_packet();
    end else if (test == "overwrite") begin
        test_overwrite();
    end else if (test == "datalost") begin
        test_datalost();
    end else if (test == "boundary") begin
        test_boundary();
    end else if (test == "cutoverwrite") begin
        test_cutoverwrite();
    end else begin
        fail({"unknown test ", test});
    end
    if (errors == 0) begin
        $display("PASS %s", test);
    end else begin
        $display("FAIL %s: %0d errors", test, errors);
    end
    $finish;
end

endmodule
