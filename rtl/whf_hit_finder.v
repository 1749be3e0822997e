// Hit finder of one wire, one sample per cycle.
// A hit opens on a rising threshold crossing and integrates max(y, 0) over
// eight samples. Once the pulse has peaked the finder stays armed while y is
// above threshold, and a new rise of at least rise_min opens a pile-up hit,
// cutting short the open one. A record leaves in the cycle that closes a hit.
module whf_hit_finder (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               wire_enable,
    input  wire               above,
    input  wire               rising,
    input  wire               peak_passed,
    input  wire signed [10:0] level,
    input  wire signed [11:0] level_less_rise,
    input  wire [11:0]        time_stamp,
    output wire               record_valid,
    output wire [25:0]        record
);

reg               hit_open;
reg  [2:0]        count;
reg  [12:0]       charge;
reg  [11:0]       start_time;
reg               pile;
reg               armed;
reg  signed [10:0] level_min;
reg               seen;
reg               above_last;

// Sample decisions
wire [9:0]  level_positive = level[10] ? 10'd0 : level[9:0];
wire        crossing = above & ~above_last;
wire signed [11:0] level_min_wide = {level_min[10], level_min};
wire        rise = wire_enable & armed & above & rising & (level_less_rise >= level_min_wide);
wire        start = rise | (wire_enable & crossing & ~hit_open);
wire        cut_short = hit_open & rise;
wire        full_length = hit_open & ~start & (count == 3'd7);
wire        armed_next = above & ~start & (armed | (peak_passed & ~rising & (hit_open | seen)));

// Eight samples of at most 1023 fit in 13 bits, so the sum cannot saturate
wire [12:0] charge_sum = charge + {3'd0, level_positive};

// Record
assign record_valid = cut_short | full_length;
assign record = {cut_short | pile, start_time, cut_short ? charge : charge_sum};

// Control state
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        hit_open <= 1'b0;
        count <= 3'd0;
        armed <= 1'b0;
        seen <= 1'b0;
        above_last <= 1'b1;
    end else begin
        if (start) begin
            hit_open <= 1'b1;
            count <= 3'd1;
        end else if (hit_open) begin
            hit_open <= (count != 3'd7);
            count <= count + 3'd1;
        end
        armed <= armed_next;
        seen <= above & (seen | start);
        above_last <= above;
    end
end

// Hit time and pile-up flag. Every gate with reset registers behind it is
// opened during reset: in two-state simulation a reset that is low from time
// 0 has no falling edge, and these registers would otherwise keep no value.
wire start_gclk;

whf_clock_gate u_start_gate (
    .clk(clk),
    .enable(start | ~rst_n),
    .scan_en(scan_en),
    .gclk(start_gclk)
);

always @(posedge start_gclk or negedge rst_n) begin
    if (!rst_n) begin
        start_time <= 12'd0;
        pile <= 1'b0;
    end else begin
        start_time <= time_stamp;
        pile <= rise;
    end
end

// Charge integrator
wire charge_gclk;

whf_clock_gate u_charge_gate (
    .clk(clk),
    .enable(start | hit_open | ~rst_n),
    .scan_en(scan_en),
    .gclk(charge_gclk)
);

always @(posedge charge_gclk or negedge rst_n) begin
    if (!rst_n) begin
        charge <= 13'd0;
    end else if (start) begin
        charge <= {3'd0, level_positive};
    end else begin
        charge <= charge_sum;
    end
end

// Lowest level since arming
wire level_min_gclk;

whf_clock_gate u_level_min_gate (
    .clk(clk),
    .enable(armed_next | ~rst_n),
    .scan_en(scan_en),
    .gclk(level_min_gclk)
);

always @(posedge level_min_gclk or negedge rst_n) begin
    if (!rst_n) begin
        level_min <= 11'sd0;
    end else begin
        level_min <= (armed && level_min < level) ? level_min : level;
    end
end

endmodule
