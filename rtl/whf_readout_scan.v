// The readout scan sends a header, the matching records of every ring and a
// trailer for each accept taken from the queue. Each ring is read backwards
// from its start point (its newest entry when the event became ready), one
// read per cycle, without waiting for the results. A result older than the
// window start, or one that writes may have overwritten, ends the ring, and
// the reads still in flight for that ring are dropped when they return.
module whf_readout_scan #(
    parameter WIRES = 8,
    parameter PTR_BITS = 6,
    parameter FILL_BITS = 7
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire [17:0]                  tcount,
    input  wire                         head_ready,
    input  wire                         head_aged,
    input  wire [4*WIRES*PTR_BITS-1:0]  head_points,
    input  wire [8*WIRES-1:0]           head_laps,
    input  wire [11:0]                  head_time,
    input  wire [11:0]                  head_mark,
    input  wire [17:0]                  head_start,
    input  wire [17:0]                  head_end,
    input  wire [12:0]                  head_number,
    input  wire [11:0]                  head_limit,
    output wire                         pop,
    input  wire                         accept_lost,
    input  wire                         hit_dropped_any,
    input  wire                         seg_dropped,
    input  wire                         discard,
    input  wire [4*WIRES*PTR_BITS-1:0]  ring_wptr,
    input  wire [4*WIRES-1:0]           ring_marker,
    input  wire [4*WIRES-1:0]           ring_overwrote,
    input  wire [4*WIRES*FILL_BITS-1:0] ring_fill,
    input  wire [4*WIRES-1:0]           ring_write,
    output reg                          rd_valid,
    output reg  [2:0]                   rd_bank,
    output reg  [7:0]                   rd_addr,
    output reg                          rd_urgent,
    input  wire                         rd_grant,
    input  wire                         rd_rvalid,
    input  wire [31:0]                  rd_rdata,
    output wire                         fifo_push,
    output wire [31:0]                  fifo_word,
    input  wire                         fifo_pop
);

localparam RINGS = 4 * WIRES;
localparam RING_INDEX_BITS = $clog2(RINGS);
localparam integer RINGS_LAST = RINGS - 1;
localparam integer RING_ENTRIES = 256 / (WIRES / 2);
localparam [5:0] LAST_RING = RINGS_LAST[5:0];
localparam [8:0] RING = RING_ENTRIES[8:0];
localparam [8:0] RING_LAST = RING - 9'd1;
localparam [8:0] RING_NEXT_LAST = RING - 9'd2;
localparam [7:0] RING_SIZE = RING[7:0];
localparam [PTR_BITS-1:0] RING_TOP = RING_LAST[PTR_BITS-1:0];
localparam [PTR_BITS-1:0] RING_WRAP = RING[PTR_BITS-1:0];
localparam [FILL_BITS-1:0] RING_FULL = RING[FILL_BITS-1:0];
localparam [FILL_BITS:0] DEPTH_FULL = RING[FILL_BITS:0];
localparam [FILL_BITS:0] DEPTH_LAST = RING_LAST[FILL_BITS:0];
localparam [FILL_BITS:0] DEPTH_NEXT_LAST = RING_NEXT_LAST[FILL_BITS:0];

localparam [2:0] IDLE = 3'd0;
localparam [2:0] HEADER = 3'd1;
localparam [2:0] RING_START = 3'd2;
localparam [2:0] RING_READ = 3'd3;
localparam [2:0] DRAIN = 3'd4;

reg  [2:0] state;
reg  [5:0] ring;
wire       last_ring = (ring == LAST_RING);
wire       starting = (state == RING_START);
wire       reading = (state == RING_READ);
wire [RING_INDEX_BITS-1:0] ring_select = ring[RING_INDEX_BITS-1:0];

// Credits: FIFO words plus words reserved for reads not yet resolved
reg  [4:0] used;
wire       room = ~used[4];

// Event being read out
reg  [11:0] event_time;
reg  [11:0] event_mark;
reg  [17:0] event_start;
reg  [17:0] event_end;
reg  [12:0] event_number;
reg  [11:0] event_limit;
reg  [4*WIRES*PTR_BITS-1:0] event_points;
wire        at_limit;
wire        event_gclk;

assign pop = (state == IDLE) & head_ready;

whf_clock_gate u_event_gate (
    .clk(clk),
    .enable(pop),
    .scan_en(scan_en),
    .gclk(event_gclk)
);

always @(posedge event_gclk) begin
    event_time <= head_time;
    event_mark <= head_mark;
    event_start <= head_start;
    event_end <= head_end;
    event_number <= head_number;
    event_limit <= head_limit;
    event_points <= head_points;
end

// Lap states of the event's rings, kept as the queue keeps them
reg  [2*RINGS-1:0] event_laps;
wire [2*RINGS-1:0] laps_before = pop ? head_laps : event_laps;
wire [2*RINGS-1:0] event_laps_d;

genvar r;
generate
    for (r = 0; r < RINGS; r = r + 1) begin : gen_lap
        wire high = laps_before[2*r + 1];
        wire low = laps_before[2*r];

        assign event_laps_d[2*r +: 2] = {high | (ring_marker[r] & low), low | (ring_marker[r] & ~high)};
    end
endgenerate

always @(posedge clk) begin
    event_laps <= event_laps_d;
end

// Data lost check on the window start. The age is judged in every cycle,
// one cycle ahead, and kept, so that a scan held up by ro_ready cannot fold
// it and the read requests see a register.
wire [17:0] tcount_next = tcount + 18'd1;
wire [17:0] head_age = tcount_next - head_start;
wire [17:0] start_age = tcount_next - event_start;
reg         start_too_old;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        start_too_old <= 1'b0;
    end else if (pop) begin
        start_too_old <= head_aged | (head_age[17:15] != 3'd0);
    end else if (start_age[17:15] != 3'd0) begin
        start_too_old <= 1'b1;
    end
end

// Snapshot of the ring under scan. Entries written since the start point
// are newer than the window: the reads begin below them, at that depth.
// That count is taken modulo the depth. After one marker write the pointer
// has come round once it is at or past the start point, and after two in
// any case. A ring that was empty at the start point is never read. When a
// write has overwritten an entry that the ring held at the start point, the
// reads go one entry past those left, so that the overwrite test flags the
// entry that is gone unless an older result ends the ring first.
wire [PTR_BITS-1:0]  ring_wptr_now = ring_wptr[ring_select*PTR_BITS +: PTR_BITS];
wire [FILL_BITS-1:0] ring_fill_now = ring_fill[ring_select*FILL_BITS +: FILL_BITS];
wire [PTR_BITS-1:0]  start_point = event_points[ring_select*PTR_BITS +: PTR_BITS];
wire [1:0]           laps_kept = event_laps[2*ring_select +: 2];
wire                 marker_now = ring_marker[ring_select];
wire [1:0]           laps_now = {laps_kept[1] | (marker_now & laps_kept[0]), laps_kept[0] | (marker_now & ~laps_kept[1])};
wire [PTR_BITS-1:0]  newest_index = (start_point == {PTR_BITS{1'b0}}) ? RING_TOP : start_point - 1'b1;
wire [PTR_BITS:0]    written_raw = {1'b0, ring_wptr_now} - {1'b0, start_point};
wire [PTR_BITS-1:0]  written_since = written_raw[PTR_BITS] ? written_raw[PTR_BITS-1:0] + RING_WRAP
                                                           : written_raw[PTR_BITS-1:0];
wire [FILL_BITS-1:0] skipped = {{(FILL_BITS-PTR_BITS){1'b0}}, written_since};
wire                 ring_was_empty = (laps_now == 2'b10);
wire                 ring_overrun = (laps_now == 2'b11) | ((laps_now == 2'b01) & ~written_raw[PTR_BITS]);
wire                 start_overwritten = ring_overwrote[ring_select] & (written_since != {PTR_BITS{1'b0}});
wire [FILL_BITS-1:0] read_limit = start_overwritten ? RING_FULL + 1'b1 : ring_fill_now;
wire                 ring_held = ~ring_was_empty & ~ring_overrun & (ring_fill_now > skipped);
reg  [FILL_BITS-1:0] snap_fill;
reg  [7:0]           ring_base;
wire                 snap_gclk;

whf_clock_gate u_snap_gate (
    .clk(clk),
    .enable(starting),
    .scan_en(scan_en),
    .gclk(snap_gclk)
);

always @(posedge snap_gclk) begin
    snap_fill <= read_limit;
    ring_base <= ring[5:3] * RING_SIZE;
end

// Result stage, one cycle after the return register
reg        result_valid;
reg [5:0]  result_wire;
reg        result_over;
reg        result_older;
reg        result_newer;
reg [31:0] result_word;
reg        killed_valid;
reg [5:0]  killed_wire;
reg        kill_q;

wire result_stale = killed_valid & (killed_wire == result_wire);
wire result_live = result_valid & ~result_stale;
wire result_ends_ring = result_live & (result_over | result_older);
wire record_push = result_live & ~result_over & ~result_older & ~result_newer & ~at_limit;
wire result_drop = result_valid & ~record_push;

// Request register. A ring that a result has ended stops one cycle later
// (kill_q): a read loaded in between is dropped on return like the others.
reg  [PTR_BITS-1:0]  read_index;
reg  [FILL_BITS-1:0] read_count;
reg  [FILL_BITS-1:0] req_k;
reg  [3:0]           wait_count;
reg                  ring_unread;

wire       more_reads = (read_count != snap_fill);
wire       granted = rd_valid & rd_grant;
wire       lost_ring = ring_unread & start_too_old;
wire       stopping = reading & (kill_q | at_limit | lost_ring);
wire       read_next = reading & more_reads & room & ~kill_q & ~at_limit & ~lost_ring;
wire       free = ~rd_valid | rd_grant;
wire       load = read_next & free;
wire       cancel = stopping & rd_valid & ~rd_grant;
wire       waiting = rd_valid & ~rd_grant & ~cancel;
wire       ring_done = reading & (stopping | (~more_reads & free));
wire       read_stopped_old = reading & lost_ring & ~kill_q;
wire [PTR_BITS-1:0] next_index = (read_index == {PTR_BITS{1'b0}}) ? RING_TOP : read_index - 1'b1;
wire       request_gclk;
wire       pointer_gclk;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        rd_valid <= 1'b0;
        rd_urgent <= 1'b0;
        wait_count <= 4'd0;
    end else begin
        if (free | cancel) begin
            rd_valid <= load;
        end
        rd_urgent <= waiting & (wait_count >= 4'd7);
        if (!waiting) begin
            wait_count <= 4'd0;
        end else if (!wait_count[3]) begin
            wait_count <= wait_count + 4'd1;
        end
    end
end

whf_clock_gate u_request_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gclk(request_gclk)
);

always @(posedge request_gclk) begin
    rd_bank <= ring[2:0];
    rd_addr <= ring_base + {{(8-PTR_BITS){1'b0}}, read_index};
    req_k <= read_count;
end

whf_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(starting | load),
    .scan_en(scan_en),
    .gclk(pointer_gclk)
);

// A ring is judged for data lost until its first read is loaded
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ring_unread <= 1'b0;
    end else if (starting) begin
        ring_unread <= 1'b1;
    end else if (load) begin
        ring_unread <= 1'b0;
    end
end

always @(posedge pointer_gclk) begin
    if (starting) begin
        read_index <= newest_index;
        read_count <= skipped;
    end else begin
        read_index <= next_index;
        read_count <= read_count + 1'b1;
    end
end

// Overwrite check. A read granted in cycle g sees every write granted
// before g, and a write granted in g itself may land on the same SRAM edge,
// so all of them count. Writes are seen one cycle late through
// ring_write_q: write_count holds those up to g-2, tag_recent_1 the one of
// g-1, and stage 1 adds the one of g.
reg  [4*WIRES-1:0]   ring_write_q;
reg  [FILL_BITS-1:0] write_count;
wire                 write_seen = ring_write_q[ring_select];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ring_write_q <= {RINGS{1'b0}};
        write_count <= {FILL_BITS{1'b0}};
    end else begin
        ring_write_q <= ring_write;
        if (starting) begin
            write_count <= {FILL_BITS{1'b0}};
        end else if (write_seen & (write_count != RING_FULL)) begin
            write_count <= write_count + 1'b1;
        end
    end
end

reg                 tag_valid_1;
reg                 tag_valid_2;
reg                 tag_valid_3;
reg                 tag_valid_4;
reg [5:0]           tag_wire_1;
reg [FILL_BITS:0]   tag_depth_1;
reg                 tag_recent_1;
reg [5:0]           tag_wire_2;
reg [5:0]           tag_wire_3;
reg [5:0]           tag_wire_4;
reg                 tag_over_2;
reg                 tag_over_3;
reg                 tag_over_4;
wire                tag_gclk;

wire [FILL_BITS:0] depth_now = {1'b0, write_count} + {1'b0, req_k};
wire               write_in_grant = ring_write_q[tag_wire_1[RING_INDEX_BITS-1:0]];
wire               overwritten_1 = (tag_depth_1 >= DEPTH_FULL)
                                 | ((tag_depth_1 == DEPTH_LAST) & (tag_recent_1 | write_in_grant))
                                 | ((tag_depth_1 == DEPTH_NEXT_LAST) & tag_recent_1 & write_in_grant);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        tag_valid_1 <= 1'b0;
        tag_valid_2 <= 1'b0;
        tag_valid_3 <= 1'b0;
        tag_valid_4 <= 1'b0;
    end else begin
        tag_valid_1 <= granted;
        tag_valid_2 <= tag_valid_1;
        tag_valid_3 <= tag_valid_2;
        tag_valid_4 <= tag_valid_3;
    end
end

whf_clock_gate u_tag_gate (
    .clk(clk),
    .enable(granted),
    .scan_en(scan_en),
    .gclk(tag_gclk)
);

always @(posedge tag_gclk) begin
    tag_wire_1 <= ring;
    tag_depth_1 <= depth_now;
    tag_recent_1 <= write_seen;
end

always @(posedge clk) begin
    tag_wire_2 <= tag_wire_1;
    tag_over_2 <= overwritten_1;
    tag_wire_3 <= tag_wire_2;
    tag_over_3 <= tag_over_2;
    tag_wire_4 <= tag_wire_3;
    tag_over_4 <= tag_over_3;
end

// Returned ring word against the window
wire [17:0] entry_time = rd_rdata[30:13];
/* verilator lint_off UNUSEDSIGNAL */
wire [17:0] from_start = entry_time - event_start;
wire [17:0] from_end = entry_time - event_end;
/* verilator lint_on UNUSEDSIGNAL */
wire [11:0] record_time = entry_time[11:0] - event_mark;
wire        result_gclk;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        result_valid <= 1'b0;
    end else begin
        result_valid <= rd_rvalid;
    end
end

whf_clock_gate u_result_gate (
    .clk(clk),
    .enable(rd_rvalid),
    .scan_en(scan_en),
    .gclk(result_gclk)
);

always @(posedge result_gclk) begin
    result_wire <= tag_wire_4;
    result_over <= tag_over_4;
    result_older <= from_start[17];
    result_newer <= ~from_end[17];
    result_word <= {rd_rdata[31], tag_wire_4, record_time, rd_rdata[12:0]};
end

// Scan state
wire drained = ~rd_valid & ~tag_valid_1 & ~tag_valid_2 & ~tag_valid_3 & ~tag_valid_4 & ~result_valid;
wire header_push = (state == HEADER) & room;
wire trailer_push = (state == DRAIN) & drained & room;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        ring <= 6'd0;
        kill_q <= 1'b0;
        killed_valid <= 1'b0;
        killed_wire <= 6'd0;
    end else begin
        kill_q <= result_ends_ring & reading & (result_wire == ring);
        if (pop) begin
            killed_valid <= 1'b0;
        end else if (result_ends_ring) begin
            killed_valid <= 1'b1;
            killed_wire <= result_wire;
        end

        case (state)
            IDLE: begin
                if (pop) begin
                    state <= HEADER;
                    ring <= 6'd0;
                end
            end
            HEADER: begin
                if (room) begin
                    state <= RING_START;
                end
            end
            RING_START: begin
                if (at_limit | start_too_old) begin
                    state <= DRAIN;
                end else if (ring_held) begin
                    state <= RING_READ;
                end else if (last_ring) begin
                    state <= DRAIN;
                end else begin
                    ring <= ring + 6'd1;
                end
            end
            RING_READ: begin
                if (ring_done) begin
                    ring <= ring + 6'd1;
                    state <= (last_ring | lost_ring) ? DRAIN : RING_START;
                end
            end
            DRAIN: begin
                if (trailer_push) begin
                    state <= IDLE;
                end
            end
            default: begin
                state <= IDLE;
            end
        endcase
    end
end

// Credit count
wire [4:0] used_kept = used + {4'd0, load | header_push | trailer_push} - {4'd0, cancel} - {4'd0, result_drop};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        used <= 5'd0;
    end else begin
        used <= fifo_pop ? used_kept - 5'd1 : used_kept;
    end
end

// Event flags and record count. An event has at most 2048 records (every
// ring full and in the window), so the 12-bit count never saturates.
reg  [11:0] record_count;
reg         ring_overwritten;
reg         data_lost;
wire        count_gclk;

whf_clock_gate u_count_gate (
    .clk(clk),
    .enable(pop | record_push),
    .scan_en(scan_en),
    .gclk(count_gclk)
);

always @(posedge count_gclk) begin
    if (pop) begin
        record_count <= 12'd0;
    end else begin
        record_count <= record_count + 12'd1;
    end
end

// The scan stops once the event has sent its limit of records
assign at_limit = (record_count == event_limit);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ring_overwritten <= 1'b0;
        data_lost <= 1'b0;
    end else if (pop) begin
        ring_overwritten <= 1'b0;
        data_lost <= 1'b0;
    end else begin
        if ((result_live & result_over & ~at_limit)
            | (starting & ring_overrun & ~at_limit & ~start_too_old)) begin
            ring_overwritten <= 1'b1;
        end
        if ((starting | read_stopped_old) & start_too_old & ~at_limit) begin
            data_lost <= 1'b1;
        end
    end
end

// Sticky flags, cleared by the trailer that reports them. A pulse in the
// trailer's own cycle is kept for the next trailer.
reg hits_dropped;
reg segs_dropped;
reg accepts_lost;
reg packets_discarded;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        hits_dropped <= 1'b0;
        segs_dropped <= 1'b0;
        accepts_lost <= 1'b0;
        packets_discarded <= 1'b0;
    end else if (trailer_push) begin
        hits_dropped <= hit_dropped_any;
        segs_dropped <= seg_dropped;
        accepts_lost <= accept_lost;
        packets_discarded <= discard;
    end else begin
        hits_dropped <= hits_dropped | hit_dropped_any;
        segs_dropped <= segs_dropped | seg_dropped;
        accepts_lost <= accepts_lost | accept_lost;
        packets_discarded <= packets_discarded | discard;
    end
end

// Words to the FIFO
wire [31:0] header_word = {1'b0, 6'd63, event_time, event_number};
wire [31:0] trailer_word = {1'b1, 6'd63, record_count, hits_dropped, segs_dropped, ring_overwritten,
                            accepts_lost, data_lost, packets_discarded, at_limit, event_number[5:0]};

assign fifo_push = record_push | header_push | trailer_push;
assign fifo_word = header_push ? header_word : (trailer_push ? trailer_word : result_word);

endmodule
