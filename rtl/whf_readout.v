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
wire [11:0] head_time;
wire [11:0] head_mark;
wire [17:0] head_start;
wire [17:0] head_end;
wire [12:0] head_number;
wire [11:0] head_limit;

whf_l1a_queue #(
    .POINT_BITS(4 * WIRES * PTR_BITS)
) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tcount(tcount),
    .ring_wptr(ring_wptr),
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
