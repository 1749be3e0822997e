// Time compare of one write against its neighbors and its segment word.
// The first stage takes the 18-bit differences and the time since the mark,
// the second tests the window and registers the segment.
module whf_segment_compare (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [5:0]  in_wire,
    input  wire [17:0] in_time,
    input  wire        left_valid,
    input  wire [17:0] left_time,
    input  wire        right_valid,
    input  wire [17:0] right_time,
    input  wire [17:0] mark_cur,
    input  wire        mark_aged,
    input  wire [11:0] mark_prev_low,
    input  wire [4:0]  window,
    output reg         seg_valid,
    output reg  [31:0] seg_word
);

// Differences, and the time since the mark in force at in_time (the
// current mark unless in_time is before it, which an aged mark never is)
wire [17:0] left_dt = in_time - left_time;
wire [17:0] right_dt = in_time - right_time;
wire [17:0] since_cur = in_time - mark_cur;
wire [11:0] since_prev = in_time[11:0] - mark_prev_low;
wire        before_cur = since_cur[17] & ~mark_aged;
wire [11:0] seg_time = before_cur ? since_prev : since_cur[11:0];

reg        stage_valid;
reg        stage_left;
reg        stage_right;
reg [5:0]  stage_wire;
reg [11:0] stage_time;
reg [17:0] stage_left_dt;
reg [17:0] stage_right_dt;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage_valid <= 1'b0;
        stage_left <= 1'b0;
        stage_right <= 1'b0;
    end else begin
        stage_valid <= in_valid;
        stage_left <= in_valid & left_valid;
        stage_right <= in_valid & right_valid;
    end
end

wire stage_gclk;

whf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gclk(stage_gclk)
);

always @(posedge stage_gclk) begin
    stage_wire <= in_wire;
    stage_time <= seg_time;
    stage_left_dt <= left_dt;
    stage_right_dt <= right_dt;
end

// Window test: a difference within +-31 has bits [17:5] all equal
wire       left_ahead = stage_left_dt[17:5] == 13'd0;
wire       left_behind = stage_left_dt[17:5] == 13'h1fff;
wire       right_ahead = stage_right_dt[17:5] == 13'd0;
wire       right_behind = stage_right_dt[17:5] == 13'h1fff;
wire       left_match = stage_left & ((left_ahead & (stage_left_dt[4:0] <= window)) | (left_behind & ({1'b0, stage_left_dt[4:0]} + {1'b0, window} >= 6'd32)));
wire       right_match = stage_right & ((right_ahead & (stage_right_dt[4:0] <= window)) | (right_behind & ({1'b0, stage_right_dt[4:0]} + {1'b0, window} >= 6'd32)));
wire [5:0] left_field = left_match ? stage_left_dt[5:0] : 6'd0;
wire [5:0] right_field = right_match ? stage_right_dt[5:0] : 6'd0;
wire       match = stage_valid & (left_match | right_match);

// Segment register
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        seg_valid <= 1'b0;
    end else begin
        seg_valid <= match;
    end
end

wire seg_gclk;

whf_clock_gate u_seg_gate (
    .clk(clk),
    .enable(match),
    .scan_en(scan_en),
    .gclk(seg_gclk)
);

always @(posedge seg_gclk) begin
    seg_word <= {stage_wire, stage_time, left_match, right_match, left_field, right_field};
end

endmodule
