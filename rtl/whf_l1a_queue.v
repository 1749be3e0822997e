// Eight-entry queue of converted accepts waiting for readout.
// An accept that finds all eight entries taken is lost and reported on
// lost, unless an entry leaves in the same cycle. An entry becomes ready
// once tcount has passed its window end by 128 cycles, keeps every ring's
// write pointer of that cycle as the ring's start point, so that the scan
// never reads what was written later, and is offered from the next cycle.
// Ready and the 2^15 age of the window start are sticky flags, judged in
// every cycle, so that no wait is long enough to fold them. For each ring
// the entry also keeps a lap state from its start point on: empty (the ring
// held nothing at the start point), or the number of writes since that
// moved the pointer on to entry 0 (ring_marker, registered), counted up to
// 2. From that state and the current pointer the scan tells a ring that has
// come round.
module whf_l1a_queue #(
    parameter RINGS = 32,
    parameter PTR_BITS = 6,
    parameter POINT_BITS = RINGS * PTR_BITS
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire [17:0]           tcount,
    input  wire [POINT_BITS-1:0] ring_wptr,
    input  wire [RINGS-1:0]      ring_marker,
    input  wire [RINGS-1:0]      ring_empty,
    input  wire                  push,
    input  wire [11:0]           push_time,
    input  wire [11:0]           push_mark,
    input  wire [17:0]           push_start,
    input  wire [17:0]           push_end,
    input  wire [12:0]           push_number,
    input  wire [11:0]           push_limit,
    input  wire                  pop,
    output wire                  lost,
    output wire                  head_ready,
    output wire                  head_aged,
    output wire [POINT_BITS-1:0] head_points,
    output wire [2*RINGS-1:0]    head_laps,
    output wire [11:0]           head_time,
    output wire [11:0]           head_mark,
    output wire [17:0]           head_start,
    output wire [17:0]           head_end,
    output wire [12:0]           head_number,
    output wire [11:0]           head_limit
);

localparam DEPTH = 8;
localparam WIDTH = 85;

reg  [2:0] write_ptr;
reg  [2:0] read_ptr;
reg  [3:0] count;

wire full = count[3];
wire write = push & (~full | pop);

assign lost = push & full & ~pop;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_ptr <= 3'd0;
        read_ptr <= 3'd0;
        count <= 4'd0;
    end else begin
        if (write) begin
            write_ptr <= write_ptr + 3'd1;
        end
        if (pop) begin
            read_ptr <= read_ptr + 3'd1;
        end
        count <= count + {3'd0, write} - {3'd0, pop};
    end
end

// Ages are judged one cycle ahead, so that each flag holds in the cycle
// that it describes and no subtraction reaches a clock gate's enable
wire [17:0] tcount_next = tcount + 18'd1;

// Entries
wire [WIDTH-1:0]            push_entry = {push_limit, push_time, push_mark, push_start, push_end, push_number};
wire [DEPTH*WIDTH-1:0]      entries;
wire [DEPTH*POINT_BITS-1:0] points;
wire [DEPTH*2*RINGS-1:0]    lap_states;
wire [DEPTH-1:0]            ready;
wire [DEPTH-1:0]            aged;

genvar e;
genvar r;
generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
        localparam [2:0] INDEX = e;
        wire                  write_here = write & (write_ptr == INDEX);
        wire                  pop_here = pop & (read_ptr == INDEX);
        wire                  gclk;
        reg  [WIDTH-1:0]      stored;
        reg                   valid;
        reg                   ready_flag;
        reg                   aged_flag;
        reg                   pointed;

        whf_clock_gate u_gate (
            .clk(clk),
            .enable(write_here),
            .scan_en(scan_en),
            .gclk(gclk)
        );

        always @(posedge gclk) begin
            stored <= push_entry;
        end

        // Window end passed by 128 cycles, and window start 2^15 old
        wire [17:0] past_end = tcount_next - stored[30:13];
        wire [17:0] start_age = tcount_next - stored[48:31];
        wire        end_passed = ~past_end[17] & (past_end[16:0] >= 17'd128);
        wire        take_point = ready_flag & ~pointed;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid <= 1'b0;
                ready_flag <= 1'b0;
                aged_flag <= 1'b0;
                pointed <= 1'b0;
            end else if (write_here) begin
                valid <= 1'b1;
                ready_flag <= 1'b0;
                aged_flag <= 1'b0;
                pointed <= 1'b0;
            end else begin
                if (pop_here) begin
                    valid <= 1'b0;
                end
                if (valid & end_passed) begin
                    ready_flag <= 1'b1;
                end
                if (valid & (start_age[17:15] != 3'd0)) begin
                    aged_flag <= 1'b1;
                end
                if (take_point) begin
                    pointed <= 1'b1;
                end
            end
        end

        // Start points, the pointers of the cycle in which the entry became ready
        wire                  point_gclk;
        reg  [POINT_BITS-1:0] point;

        whf_clock_gate u_point_gate (
            .clk(clk),
            .enable(take_point),
            .scan_en(scan_en),
            .gclk(point_gclk)
        );

        always @(posedge point_gclk) begin
            point <= ring_wptr;
        end

        // Lap states: 00, 01 and 11 for none, one and two marker writes,
        // 10 for a ring that was empty. ring_marker comes a cycle late, so
        // the state holds the writes up to two cycles before, and the one
        // that ring_marker shows at the start point came before it. The scan
        // adds the last one wherever it reads a state.
        reg  [2*RINGS-1:0] laps;
        wire [2*RINGS-1:0] laps_d;
        wire [2*RINGS-1:0] laps_first;

        for (r = 0; r < RINGS; r = r + 1) begin : ring
            wire high = laps[2*r + 1];
            wire low = laps[2*r];

            assign laps_d[2*r +: 2] = {high | (ring_marker[r] & low), low | (ring_marker[r] & ~high)};
            assign laps_first[2*r +: 2] = {ring_empty[r], 1'b0};
        end

        always @(posedge clk) begin
            laps <= take_point ? laps_first : laps_d;
        end

        assign entries[e*WIDTH +: WIDTH] = stored;
        assign points[e*POINT_BITS +: POINT_BITS] = point;
        assign lap_states[e*2*RINGS +: 2*RINGS] = laps;
        assign ready[e] = valid & pointed;
        assign aged[e] = aged_flag;
    end
endgenerate

// Head
wire [WIDTH-1:0] head = entries[read_ptr*WIDTH +: WIDTH];

assign head_limit = head[84:73];
assign head_time = head[72:61];
assign head_mark = head[60:49];
assign head_start = head[48:31];
assign head_end = head[30:13];
assign head_number = head[12:0];
assign head_points = points[read_ptr*POINT_BITS +: POINT_BITS];
assign head_laps = lap_states[read_ptr*2*RINGS +: 2*RINGS];
assign head_ready = ready[read_ptr];
assign head_aged = aged[read_ptr];

endmodule
