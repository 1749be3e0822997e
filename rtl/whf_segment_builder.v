// Segment builder: neighbor lookups, time compare and the segment FIFO.
// The lookups of all writes granted in one cycle form a row, kept per bank
// (at most one left and one right lookup per bank). Rows wait in a three-row
// queue and a row is issued whole, when every bank can take its part in that
// cycle, so the results come back four cycles later already in write order.
// Each write's times are then compared and its segment enters the FIFO.
module whf_segment_builder #(
    parameter WIRES = 8,
    parameter PTR_BITS = $clog2(256 / (WIRES / 2)),
    parameter FILL_BITS = $clog2(256 / (WIRES / 2) + 1)
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_en,
    input  wire [8*4-1:0]                write_grant,
    input  wire [4*6-1:0]                head_wire,
    input  wire [4*18-1:0]               head_time,
    input  wire [4*WIRES*PTR_BITS-1:0]   ring_wptr,
    input  wire [4*WIRES*FILL_BITS-1:0]  ring_fill,
    input  wire [4*WIRES-1:0]            ring_write,
    output reg                           hold,
    output wire [7:0]                    bank_busy,
    output wire [7:0]                    lookup_request_left_valid,
    output wire [8*8-1:0]                lookup_request_left_addr,
    output wire [7:0]                    lookup_request_right_valid,
    output wire [8*8-1:0]                lookup_request_right_addr,
    output wire                          lookup_issue,
    input  wire [7:0]                    lookup_ok,
    input  wire [7:0]                    return_left_valid,
    input  wire [8*18-1:0]               return_left_time,
    input  wire [7:0]                    return_right_valid,
    input  wire [8*18-1:0]               return_right_time,
    input  wire [17:0]                   mark_cur,
    input  wire                          mark_aged,
    input  wire [11:0]                   mark_prev_low,
    input  wire [4:0]                    seg_window,
    output wire                          seg_valid,
    output wire [31:0]                   seg_data,
    output wire                          seg_dropped
);

localparam WIRE_COUNT = 4 * WIRES;
localparam [31:0] RING = 256 / (WIRES / 2);
localparam [PTR_BITS-1:0] LAST_INDEX = RING[PTR_BITS-1:0] - 1'b1;

// Row layout, from the top: per partition slot {valid, wire, time}, the
// left lookup valid bits [143:136] and addresses [135:72], and the right
// lookup valid bits [71:64] and addresses [63:0], one per bank
localparam SLOT_BITS = 25;
localparam INFO_BITS = 4 * SLOT_BITS;
localparam LOOKUP_BITS = 8 * 18;
localparam ROW_BITS = INFO_BITS + LOOKUP_BITS;

// Pointer snapshot of the neighbor rings
//
// A lookup reads the newest entry of its ring as it stands just before its
// own write in the write order: the pointer before this cycle's updates,
// advanced by a same-cycle write of the ring. Only the left ring can have
// one (the last wire of the partition below), and it is seen. The write
// granted in cycle A sits in its bank's write register in A+1 and reaches
// the SRAM at the edge that ends A+2. The lookup is issued in A+2 at the
// earliest and reaches the SRAM one edge later, so every write it must see
// is already in the array and no forwarding is needed. Writes after the
// snapshot go to other addresses, since a ring wraps only after RING writes
// and a row waits a few cycles at most.
wire [WIRE_COUNT-1:0]   left_select;
wire [WIRE_COUNT-1:0]   left_found;
wire [WIRE_COUNT*8-1:0] left_ring_addr;
wire [WIRE_COUNT-1:0]   right_select;
wire [WIRE_COUNT-1:0]   right_found;
wire [WIRE_COUNT*8-1:0] right_ring_addr;

genvar ring;
generate
    for (ring = 0; ring < WIRE_COUNT; ring = ring + 1) begin : gen_ring
        localparam [31:0] BASE = (ring / 8) * RING;
        localparam [7:0] RING_BASE = BASE[7:0];

        wire [PTR_BITS-1:0]  pointer = ring_wptr[ring*PTR_BITS +: PTR_BITS];
        wire                 nonempty = ring_fill[ring*FILL_BITS +: FILL_BITS] != {FILL_BITS{1'b0}};
        wire [PTR_BITS-1:0]  newest = (pointer == {PTR_BITS{1'b0}}) ? LAST_INDEX : pointer - 1'b1;
        wire [PTR_BITS-1:0]  left_newest = ring_write[ring] ? pointer : newest;

        assign left_found[ring] = nonempty | ring_write[ring];
        assign right_found[ring] = nonempty;
        assign left_ring_addr[ring*8 +: 8] = RING_BASE + {{(8-PTR_BITS){1'b0}}, left_newest};
        assign right_ring_addr[ring*8 +: 8] = RING_BASE + {{(8-PTR_BITS){1'b0}}, newest};

        if (ring < WIRE_COUNT - 1) begin : gen_left
            assign left_select[ring] = ring_write[ring+1];
        end else begin : gen_no_left
            assign left_select[ring] = 1'b0;
        end

        if (ring > 0) begin : gen_right
            assign right_select[ring] = ring_write[ring-1];
        end else begin : gen_no_right
            assign right_select[ring] = 1'b0;
        end
    end
endgenerate

// New row
reg [7:0]     new_left_valid;
reg [8*8-1:0] new_left_addr;
reg [7:0]     new_right_valid;
reg [8*8-1:0] new_right_addr;
integer       ring_index;

always @(*) begin
    new_left_valid = 8'd0;
    new_left_addr = 64'd0;
    new_right_valid = 8'd0;
    new_right_addr = 64'd0;
    for (ring_index = 0; ring_index < WIRE_COUNT; ring_index = ring_index + 1) begin
        new_left_valid[ring_index%8] = new_left_valid[ring_index%8] | (left_select[ring_index] & left_found[ring_index]);
        new_left_addr[(ring_index%8)*8 +: 8] = new_left_addr[(ring_index%8)*8 +: 8] | ({8{left_select[ring_index]}} & left_ring_addr[ring_index*8 +: 8]);
        new_right_valid[ring_index%8] = new_right_valid[ring_index%8] | (right_select[ring_index] & right_found[ring_index]);
        new_right_addr[(ring_index%8)*8 +: 8] = new_right_addr[(ring_index%8)*8 +: 8] | ({8{right_select[ring_index]}} & right_ring_addr[ring_index*8 +: 8]);
    end
end

wire [3:0] slot_granted = write_grant[3:0] | write_grant[7:4] | write_grant[11:8] | write_grant[15:12]
                        | write_grant[19:16] | write_grant[23:20] | write_grant[27:24] | write_grant[31:28];
wire       new_row_valid = slot_granted != 4'd0;

wire [INFO_BITS-1:0] new_info = {slot_granted[3], head_wire[23:18], head_time[71:54],
                                 slot_granted[2], head_wire[17:12], head_time[53:36],
                                 slot_granted[1], head_wire[11:6], head_time[35:18],
                                 slot_granted[0], head_wire[5:0], head_time[17:0]};
wire [ROW_BITS-1:0]  new_row = {new_info, new_left_valid, new_left_addr, new_right_valid, new_right_addr};

// Row queue: snapshot register, one spare row and the request register
reg                s_valid;
reg                f_valid;
reg                q_valid;
reg [ROW_BITS-1:0] s_row;
reg [ROW_BITS-1:0] f_row;
reg [ROW_BITS-1:0] q_row;

wire issue = q_valid & (&lookup_ok);
wire q_take = ~q_valid | issue;
wire q_from_f = q_take & f_valid;
wire q_from_s = q_take & ~f_valid & s_valid;
wire f_from_s = s_valid & (q_take ? f_valid : ~f_valid);
wire s_moves = q_from_s | f_from_s;

wire s_valid_next = new_row_valid | (s_valid & ~s_moves);
wire f_valid_next = q_take ? (f_valid & s_valid) : (f_valid | s_valid);
wire q_valid_next = q_take ? (f_valid | s_valid) : 1'b1;

// A grant adds at most one row per cycle, so holding the arbiters while all
// three places are taken is enough.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        s_valid <= 1'b0;
        f_valid <= 1'b0;
        q_valid <= 1'b0;
        hold <= 1'b0;
    end else begin
        s_valid <= s_valid_next;
        f_valid <= f_valid_next;
        q_valid <= q_valid_next;
        hold <= s_valid_next & f_valid_next & q_valid_next;
    end
end

wire s_gclk;
wire f_gclk;
wire q_gclk;

whf_clock_gate u_s_gate (
    .clk(clk),
    .enable(new_row_valid),
    .scan_en(scan_en),
    .gclk(s_gclk)
);

whf_clock_gate u_f_gate (
    .clk(clk),
    .enable(f_from_s),
    .scan_en(scan_en),
    .gclk(f_gclk)
);

whf_clock_gate u_q_gate (
    .clk(clk),
    .enable(q_from_f | q_from_s),
    .scan_en(scan_en),
    .gclk(q_gclk)
);

always @(posedge s_gclk) begin
    s_row <= new_row;
end

always @(posedge f_gclk) begin
    f_row <= s_row;
end

always @(posedge q_gclk) begin
    q_row <= f_valid ? f_row : s_row;
end

// A row that needs both ports of a bank cannot issue while port 0 writes,
// so the bank grants no write while a waiting row needs both of its ports.
// The row in the request register sat in S or F one cycle earlier.
assign bank_busy = ({8{s_valid}} & s_row[143:136] & s_row[71:64])
                 | ({8{f_valid}} & f_row[143:136] & f_row[71:64]);

// Lookup request register
wire [INFO_BITS-1:0] q_info = q_row[ROW_BITS-1 -: INFO_BITS];

assign lookup_request_left_valid = {8{q_valid}} & q_row[143:136];
assign lookup_request_left_addr = q_row[135:72];
assign lookup_request_right_valid = {8{q_valid}} & q_row[71:64];
assign lookup_request_right_addr = q_row[63:0];
assign lookup_issue = issue;

// Row information travels beside the bank reads
reg                 info_valid_1;
reg                 info_valid_2;
reg                 info_valid_3;
reg                 info_valid_4;
reg [INFO_BITS-1:0] info_1;
reg [INFO_BITS-1:0] info_2;
reg [INFO_BITS-1:0] info_3;
reg [INFO_BITS-1:0] info_4;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        info_valid_1 <= 1'b0;
        info_valid_2 <= 1'b0;
        info_valid_3 <= 1'b0;
        info_valid_4 <= 1'b0;
    end else begin
        info_valid_1 <= issue;
        info_valid_2 <= info_valid_1;
        info_valid_3 <= info_valid_2;
        info_valid_4 <= info_valid_3;
    end
end

wire info_1_gclk;
wire info_2_gclk;
wire info_3_gclk;
wire info_4_gclk;

whf_clock_gate u_info_1_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gclk(info_1_gclk)
);

whf_clock_gate u_info_2_gate (
    .clk(clk),
    .enable(info_valid_1),
    .scan_en(scan_en),
    .gclk(info_2_gclk)
);

whf_clock_gate u_info_3_gate (
    .clk(clk),
    .enable(info_valid_2),
    .scan_en(scan_en),
    .gclk(info_3_gclk)
);

whf_clock_gate u_info_4_gate (
    .clk(clk),
    .enable(info_valid_3),
    .scan_en(scan_en),
    .gclk(info_4_gclk)
);

always @(posedge info_1_gclk) begin
    info_1 <= q_info;
end

always @(posedge info_2_gclk) begin
    info_2 <= info_1;
end

always @(posedge info_3_gclk) begin
    info_3 <= info_2;
end

always @(posedge info_4_gclk) begin
    info_4 <= info_3;
end

// Compare, one unit per partition slot, in partition order
wire [3:0]    slot_valid;
wire [4*32-1:0] slot_word;

genvar slot;
generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
        wire [SLOT_BITS-1:0] info = info_4[slot*SLOT_BITS +: SLOT_BITS];
        wire [5:0]           wire_number = info[23:18];
        wire [2:0]           left_bank = wire_number[2:0] - 3'd1;
        wire [2:0]           right_bank = wire_number[2:0] + 3'd1;

        whf_segment_compare u_compare (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .in_valid(info_valid_4 & info[24]),
            .in_wire(wire_number),
            .in_time(info[17:0]),
            .left_valid(return_left_valid[left_bank]),
            .left_time(return_left_time[left_bank*18 +: 18]),
            .right_valid(return_right_valid[right_bank]),
            .right_time(return_right_time[right_bank*18 +: 18]),
            .mark_cur(mark_cur),
            .mark_aged(mark_aged),
            .mark_prev_low(mark_prev_low),
            .window(seg_window),
            .seg_valid(slot_valid[slot]),
            .seg_word(slot_word[slot*32 +: 32])
        );
    end
endgenerate

// Segment FIFO and output register
whf_segment_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(slot_valid),
    .in_word(slot_word),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .dropped(seg_dropped)
);

endmodule
