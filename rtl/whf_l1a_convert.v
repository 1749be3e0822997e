// Level-1 accept numbering and conversion of T into an 18-bit window.
// The accept is registered at the pins and numbered in the next cycle. T is
// read against the current mark when that gives a time at or after the
// mark, else against the previous mark. Written as a distance from the mark,
// the time is the whole 4096-cycle periods since the mark (one fewer when
// the low bits have not yet reached T) followed by T, so one 18-bit add per
// stage is enough.
module whf_l1a_convert (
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
    output reg         accept_valid,
    output reg  [11:0] accept_time,
    output reg  [11:0] accept_mark,
    output wire [17:0] accept_start,
    output wire [17:0] accept_end,
    output reg  [12:0] accept_number,
    output reg  [11:0] accept_limit
);

// Input register
reg        l1a_valid_q;
reg [11:0] l1a_time_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        l1a_valid_q <= 1'b0;
    end else begin
        l1a_valid_q <= l1a_valid;
    end
end

always @(posedge clk) begin
    l1a_time_q <= l1a_time;
end

// Event counter, cleared ahead of a same-cycle accept
reg  [12:0] event_count;
wire [12:0] number = ecr ? 13'd0 : event_count;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        event_count <= 13'd0;
    end else begin
        event_count <= number + {12'd0, l1a_valid_q};
    end
end

// Stage 1: distances of the arrival cycle from the current mark, and of the
// cycle before the current mark from the previous mark
reg        valid_1;
reg [11:0] time_1;
reg [12:0] number_1;
reg [17:0] cur_distance_1;
reg        mark_aged_1;
reg [17:0] prev_distance_1;
reg [17:0] mark_cur_1;
reg [17:0] mark_prev_1;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        valid_1 <= 1'b0;
    end else begin
        valid_1 <= l1a_valid_q;
    end
end

wire stage_1_gclk;

whf_clock_gate u_stage_1_gate (
    .clk(clk),
    .enable(l1a_valid_q),
    .scan_en(scan_en),
    .gclk(stage_1_gclk)
);

always @(posedge stage_1_gclk) begin
    time_1 <= l1a_time_q;
    number_1 <= number;
    cur_distance_1 <= tcount + ~mark_cur;
    mark_aged_1 <= mark_aged;
    prev_distance_1 <= mark_cur + ~mark_prev;
    mark_cur_1 <= mark_cur;
    mark_prev_1 <= mark_prev;
end

// Stage 2: choose the mark
wire       cur_borrow = cur_distance_1[11:0] < time_1;
wire       prev_borrow = prev_distance_1[11:0] < time_1;
wire [5:0] cur_periods = cur_borrow ? cur_distance_1[17:12] - 6'd1 : cur_distance_1[17:12];
wire [5:0] prev_periods = prev_borrow ? prev_distance_1[17:12] - 6'd1 : prev_distance_1[17:12];
wire       before_cur = cur_borrow & (cur_distance_1[17:12] == 6'd0) & ~mark_aged_1;

reg        valid_2;
reg [11:0] time_2;
reg [12:0] number_2;
reg [17:0] mark_2;
reg [5:0]  periods_2;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        valid_2 <= 1'b0;
    end else begin
        valid_2 <= valid_1;
    end
end

wire stage_2_gclk;

whf_clock_gate u_stage_2_gate (
    .clk(clk),
    .enable(valid_1),
    .scan_en(scan_en),
    .gclk(stage_2_gclk)
);

always @(posedge stage_2_gclk) begin
    time_2 <= time_1;
    number_2 <= number_1;
    mark_2 <= before_cur ? mark_prev_1 : mark_cur_1;
    periods_2 <= before_cur ? prev_periods : cur_periods;
end

// Stage 3: accept time
reg [17:0] accept_point;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        accept_valid <= 1'b0;
    end else begin
        accept_valid <= valid_2;
    end
end

wire stage_3_gclk;

whf_clock_gate u_stage_3_gate (
    .clk(clk),
    .enable(valid_2),
    .scan_en(scan_en),
    .gclk(stage_3_gclk)
);

always @(posedge stage_3_gclk) begin
    accept_time <= time_2;
    accept_number <= number_2;
    accept_mark <= mark_2[11:0];
    accept_point <= mark_2 + {periods_2, time_2};
end

// Window, with the end taken as one add from the accept time. Offset and
// span are registered together so that a configuration write never splits
// one window.
reg  [11:0] offset;
reg  [12:0] span;
wire [12:0] width_less_offset = {1'b0, ro_width} - {1'b0, ro_offset};

always @(posedge clk) begin
    offset <= ro_offset;
    span <= width_less_offset;
    accept_limit <= ro_limit;
end

assign accept_start = accept_point - {6'd0, offset};
assign accept_end = accept_point + {{5{span[12]}}, span};

endmodule
