// Signal processing of one wire.
// Stage 1 registers the sample, stage 2 forms the first difference and the
// level y above the pedestal, stage 3 the second difference, the threshold
// compare and the shifted sample for the pedestal, and stage 4 holds the
// pedestal loop and the hit finder. The pedestal used for y is therefore
// three samples older than y.
module whf_wire_channel (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [9:0]  sample_in,
    input  wire [11:0] time_stamp,
    input  wire        cfg_write,
    input  wire        cfg_enable,
    input  wire [9:0]  cfg_threshold,
    input  wire [7:0]  shift_onehot,
    input  wire [9:0]  rise_min,
    output wire        record_valid,
    output wire [25:0] record
);

integer i;

// Wire configuration
wire      cfg_gclk;
reg       wire_enable;
reg [9:0] threshold;

whf_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_write | ~rst_n),
    .scan_en(scan_en),
    .gclk(cfg_gclk)
);

always @(posedge cfg_gclk or negedge rst_n) begin
    if (!rst_n) begin
        wire_enable <= 1'b1;
        threshold <= 10'd40;
    end else begin
        wire_enable <= cfg_enable;
        threshold <= cfg_threshold;
    end
end

// Stage 1: sample
reg [9:0] sample_1;

always @(posedge clk) begin
    sample_1 <= sample_in;
end

// Stage 2: first difference and level
wire [9:0]  baseline;
reg  [9:0]  sample_2;
reg  [10:0] first_diff;
reg  [10:0] level_2;

always @(posedge clk) begin
    sample_2 <= sample_1;
    first_diff <= {1'b0, sample_1} - {1'b0, sample_2};
    level_2 <= {1'b0, sample_1} - {1'b0, baseline};
end

// Stage 3: second difference, compare, shifted sample
reg  [10:0]        first_diff_last;
reg  signed [11:0] second_diff;
wire signed [11:0] second_diff_now = {first_diff[10], first_diff} - {first_diff_last[10], first_diff_last};
wire               above_now = ~level_2[10] & (level_2[9:0] > threshold);
reg  [15:0]        shifted_now;

always @(*) begin
    shifted_now = 16'd0;
    for (i = 0; i < 8; i = i + 1) begin
        shifted_now = shifted_now | ({16{shift_onehot[i]}} & ({sample_2, 6'd0} >> i));
    end
end

reg  [9:0]         sample_3;
reg  [15:0]        sample_shifted;
reg  [7:0]         shift_3;
reg                above;
reg                rising;
reg                peak_passed;
reg  signed [10:0] level_3;
reg  signed [11:0] level_less_rise;

always @(posedge clk) begin
    first_diff_last <= first_diff;
    second_diff <= second_diff_now;
    sample_3 <= sample_2;
    sample_shifted <= shifted_now;
    shift_3 <= shift_onehot;
    above <= above_now;
    rising <= ~first_diff[10] & (first_diff[9:0] != 10'd0);
    peak_passed <= second_diff[11] & (second_diff_now > second_diff);
    level_3 <= level_2;
    level_less_rise <= {level_2[10], level_2} - {2'b00, rise_min};
end

// Stage 4: pedestal loop and hit finder
whf_pedestal u_pedestal (
    .clk(clk),
    .rst_n(rst_n),
    .sample(sample_3),
    .sample_shifted(sample_shifted),
    .shift_onehot(shift_3),
    .above(above),
    .baseline(baseline)
);

whf_hit_finder u_finder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wire_enable(wire_enable),
    .above(above),
    .rising(rising),
    .peak_passed(peak_passed),
    .level(level_3),
    .level_less_rise(level_less_rise),
    .time_stamp(time_stamp),
    .record_valid(record_valid),
    .record(record)
);

endmodule
