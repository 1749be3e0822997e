// Eight-entry queue of converted accepts waiting for readout.
// An accept that finds all eight entries taken is lost and reported on
// lost, unless an entry leaves in the same cycle. The head is offered to
// the scan once tcount has passed its window end by 128 cycles.
module whf_l1a_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [17:0] tcount,
    input  wire        push,
    input  wire [11:0] push_time,
    input  wire [11:0] push_mark,
    input  wire [17:0] push_start,
    input  wire [17:0] push_end,
    input  wire [12:0] push_number,
    input  wire        pop,
    output wire        lost,
    output wire        head_ready,
    output wire [11:0] head_time,
    output wire [11:0] head_mark,
    output wire [17:0] head_start,
    output wire [17:0] head_end,
    output wire [12:0] head_number
);

localparam DEPTH = 8;
localparam WIDTH = 73;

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

// Storage, one clock gate per entry
wire [WIDTH-1:0]       push_entry = {push_time, push_mark, push_start, push_end, push_number};
wire [DEPTH*WIDTH-1:0] entries;

genvar e;
generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
        localparam [2:0] INDEX = e;
        wire             gclk;
        reg [WIDTH-1:0]  stored;

        whf_clock_gate u_gate (
            .clk(clk),
            .enable(write & (write_ptr == INDEX)),
            .scan_en(scan_en),
            .gclk(gclk)
        );

        always @(posedge gclk) begin
            stored <= push_entry;
        end

        assign entries[e*WIDTH +: WIDTH] = stored;
    end
endgenerate

wire [WIDTH-1:0] head = entries[read_ptr*WIDTH +: WIDTH];

assign head_time = head[72:61];
assign head_mark = head[60:49];
assign head_start = head[48:31];
assign head_end = head[30:13];
assign head_number = head[12:0];

// Hold check on a registered copy of the head. Both copies are one cycle
// behind a pop, so the cycle after a pop is never offered.
reg        head_valid_q;
reg        pop_q;
reg [17:0] head_end_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        head_valid_q <= 1'b0;
        pop_q <= 1'b0;
    end else begin
        head_valid_q <= (count != 4'd0);
        pop_q <= pop;
    end
end

always @(posedge clk) begin
    head_end_q <= head_end;
end

wire [17:0] past_end = tcount - head_end_q;

assign head_ready = head_valid_q & ~pop_q & ~past_end[17] & (past_end[16:0] >= 17'd128);

endmodule
