// Readout engine with accept conversion, accept queue, ring scan and output FIFO
module whf_readout #(
    parameter WIRES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        l1a_valid,
    input  wire [11:0] l1a_time,
    input  wire        ecr,
    input  wire [17:0] tcount,
    input  wire [17:0] mark_cur,
    input  wire        mark_aged,
    input  wire [17:0] mark_prev,
    input  wire [11:0] ro_offset,
    input  wire [11:0] ro_width,
    input  wire [11:0] ro_limit,
    input  wire        hit_dropped_any,
    input  wire        seg_dropped,
    input  wire        discard,
    input  wire [4*WIRES*$clog2(256/(WIRES/2))-1:0]   ring_wptr,
    input  wire [4*WIRES*$clog2(256/(WIRES/2)+1)-1:0] ring_fill,
    input  wire [4*WIRES-1:0] ring_write,
    output wire        rd_valid,
    output wire [2:0]  rd_bank,
    output wire [7:0]  rd_addr,
    output wire        rd_urgent,
    input  wire        rd_grant,
    input  wire        rd_rvalid,
    input  wire [31:0] rd_rdata,
    output wire        ro_valid,
    output wire [31:0] ro_data,
    input  wire        ro_ready
);

localparam RING = 256 / (WIRES / 2);
localparam PTR_BITS = $clog2(RING);
localparam FILL_BITS = $clog2(RING + 1);
localparam RINGS = 4 * WIRES;
localparam integer RING_LAST = RING - 1;
localparam [PTR_BITS-1:0] LAST_INDEX = RING_LAST[PTR_BITS-1:0];

// Ring state for the scan, registered: a write that moved the pointer on to
// entry 0 (marker), an empty ring, and a full ring whose last write
// overwrote its oldest entry. Each holds the writes up to the cycle before,
// like the pointers.
localparam integer RING_COUNT = RING;
localparam [FILL_BITS-1:0] FULL = RING_COUNT[FILL_BITS-1:0];

reg  [RINGS-1:0] ring_marker;
reg  [RINGS-1:0] ring_overwrote;
wire [RINGS-1:0] ring_empty;

genvar r;
generate
    for (r = 0; r < RINGS; r = r + 1) begin : gen_ring
        wire [FILL_BITS-1:0] fill = ring_fill[r*FILL_BITS +: FILL_BITS];

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ring_marker[r] <= 1'b0;
                ring_overwrote[r] <= 1'b0;
            end else begin
                ring_marker[r] <= ring_write[r] & (ring_wptr[r*PTR_BITS +: PTR_BITS] == LAST_INDEX);
                ring_overwrote[r] <= (fill == FULL) & (ring_overwrote[r] | ring_write[r]);
            end
        end

        assign ring_empty[r] = (fill == {FILL_BITS{1'b0}});
    end
endgenerate

// Accept conversion
wire        accept_valid;
wire [11:0] accept_time;
wire [11:0] accept_mark;
wire [17:0] accept_start;
wire [17:0] accept_end;
wire [12:0] accept_number;
wire [11:0] accept_limit;

whf_l1a_convert u_convert (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .l1a_valid(l1a_valid),
    .l1a_time(l1a_time),
    .ecr(ecr),
    .tcount(tcount),
    .mark_cur(mark_cur),
    .mark_aged(mark_aged),
    .mark_prev(mark_prev),
    .ro_offset(ro_offset),
    .ro_width(ro_width),
    .ro_limit(ro_limit),
    .accept_valid(accept_valid),
    .accept_time(accept_time),
    .accept_mark(accept_mark),
    .accept_start(accept_start),
    .accept_end(accept_end),
    .accept_number(accept_number),
    .accept_limit(accept_limit)
);

// Accept queue
wire        pop;
wire        accept_lost;
wire        head_ready;
wire        head_aged;
wire [4*WIRES*PTR_BITS-1:0] head_points;
wire [2*RINGS-1:0] head_laps;
wire [11:0] head_time;
wire [11:0] head_mark;
wire [17:0] head_start;
wire [17:0] head_end;
wire [12:0] head_number;
wire [11:0] head_limit;

whf_l1a_queue #(
    .RINGS(RINGS),
    .PTR_BITS(PTR_BITS)
) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tcount(tcount),
    .ring_wptr(ring_wptr),
    .ring_marker(ring_marker),
    .ring_empty(ring_empty),
    .push(accept_valid),
    .push_time(accept_time),
    .push_mark(accept_mark),
    .push_start(accept_start),
    .push_end(accept_end),
    .push_number(accept_number),
    .push_limit(accept_limit),
    .pop(pop),
    .lost(accept_lost),
    .head_ready(head_ready),
    .head_aged(head_aged),
    .head_points(head_points),
    .head_laps(head_laps),
    .head_time(head_time),
    .head_mark(head_mark),
    .head_start(head_start),
    .head_end(head_end),
    .head_number(head_number),
    .head_limit(head_limit)
);

// Ring scan
wire        fifo_push;
wire [31:0] fifo_word;
wire        fifo_pop;

whf_readout_scan #(
    .WIRES(WIRES),
    .PTR_BITS(PTR_BITS),
    .FILL_BITS(FILL_BITS)
) u_scan (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tcount(tcount),
    .head_ready(head_ready),
    .head_aged(head_aged),
    .head_points(head_points),
    .head_laps(head_laps),
    .head_time(head_time),
    .head_mark(head_mark),
    .head_start(head_start),
    .head_end(head_end),
    .head_number(head_number),
    .head_limit(head_limit),
    .pop(pop),
    .accept_lost(accept_lost),
    .hit_dropped_any(hit_dropped_any),
    .seg_dropped(seg_dropped),
    .discard(discard),
    .ring_wptr(ring_wptr),
    .ring_marker(ring_marker),
    .ring_overwrote(ring_overwrote),
    .ring_fill(ring_fill),
    .ring_write(ring_write),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_urgent(rd_urgent),
    .rd_grant(rd_grant),
    .rd_rvalid(rd_rvalid),
    .rd_rdata(rd_rdata),
    .fifo_push(fifo_push),
    .fifo_word(fifo_word),
    .fifo_pop(fifo_pop)
);

// Readout FIFO and output register
whf_readout_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(fifo_push),
    .push_word(fifo_word),
    .ro_ready(ro_ready),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .pop(fifo_pop)
);

endmodule
