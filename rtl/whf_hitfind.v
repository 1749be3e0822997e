// Hit-finder partition: WIRES wire channels (6, 8 or 10), their record FIFOs
// and one round-robin merger onto the hit port.
// Every port is registered here. The pedestal constant k and the rise minimum
// are shared by all wires, the enable and threshold belong to each wire.
module whf_hitfind #(
    parameter WIRES = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_mode,
    input  wire                  scan_en,
    input  wire [1:0]            scan_in,
    output wire [1:0]            scan_out,
    input  wire [10*WIRES-1:0]   sample_in,
    input  wire [11:0]           time_now,
    input  wire                  cfg_valid,
    input  wire [4:0]            cfg_addr,
    input  wire [11:0]           cfg_data,
    output wire                  hit_valid,
    output wire [31:0]           hit_data,
    input  wire                  hit_ready,
    output wire                  hit_dropped
);

// Scan chains are stitched after synthesis
assign scan_out = 2'b00;

// Partition reset
wire reset_n;

whf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
);

// Port registers
reg [11:0] time_stamp;
reg        cfg_valid_q;
reg [4:0]  cfg_addr_q;
reg        cfg_enable_q;
reg [9:0]  cfg_value_q;
reg        hit_ready_q;

always @(posedge clk) begin
    time_stamp <= time_now;
    cfg_addr_q <= cfg_addr;
    cfg_enable_q <= cfg_data[11];
    cfg_value_q <= cfg_data[9:0];
end

always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
        cfg_valid_q <= 1'b0;
        hit_ready_q <= 1'b0;
    end else begin
        cfg_valid_q <= cfg_valid;
        hit_ready_q <= hit_ready;
    end
end

// Pedestal constant k, held one-hot. The configuration gates stay open during
// reset, so that a reset without a falling edge still loads the reset values.
wire      shift_gclk;
reg [7:0] shift_onehot;

whf_clock_gate u_shift_gate (
    .clk(clk),
    .enable((cfg_valid_q && cfg_addr_q == 5'd16) || !reset_n),
    .scan_en(scan_en),
    .gclk(shift_gclk)
);

always @(posedge shift_gclk or negedge reset_n) begin
    if (!reset_n) begin
        shift_onehot <= 8'b0001_0000;
    end else begin
        shift_onehot <= 8'd1 << cfg_value_q[2:0];
    end
end

// Rise minimum
wire      rise_min_gclk;
reg [9:0] rise_min;

whf_clock_gate u_rise_min_gate (
    .clk(clk),
    .enable((cfg_valid_q && cfg_addr_q == 5'd17) || !reset_n),
    .scan_en(scan_en),
    .gclk(rise_min_gclk)
);

always @(posedge rise_min_gclk or negedge reset_n) begin
    if (!reset_n) begin
        rise_min <= 10'd8;
    end else begin
        rise_min <= cfg_value_q;
    end
end

// Wire channels and record FIFOs
wire [WIRES-1:0]    nonempty;
wire [26*WIRES-1:0] heads;
wire [WIRES-1:0]    dropped;
wire [WIRES-1:0]    grant;

genvar w;
generate
    for (w = 0; w < WIRES; w = w + 1) begin : channel
        localparam [4:0] ADDRESS = w;
        wire        record_valid;
        wire [25:0] record;

        whf_wire_channel u_channel (
            .clk(clk),
            .rst_n(reset_n),
            .scan_en(scan_en),
            .sample_in(sample_in[10*w +: 10]),
            .time_stamp(time_stamp),
            .cfg_write(cfg_valid_q && cfg_addr_q == ADDRESS),
            .cfg_enable(cfg_enable_q),
            .cfg_threshold(cfg_value_q),
            .shift_onehot(shift_onehot),
            .rise_min(rise_min),
            .record_valid(record_valid),
            .record(record)
        );

        whf_record_fifo u_fifo (
            .clk(clk),
            .rst_n(reset_n),
            .scan_en(scan_en),
            .push(record_valid),
            .push_record(record),
            .pop(grant[w]),
            .nonempty(nonempty[w]),
            .head(heads[26*w +: 26]),
            .dropped(dropped[w])
        );
    end
endgenerate

// Drop flag, one pulse per cycle
reg hit_dropped_q;

always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
        hit_dropped_q <= 1'b0;
    end else begin
        hit_dropped_q <= |dropped;
    end
end

assign hit_dropped = hit_dropped_q;

// Merger and output register
whf_merger #(
    .WIRES(WIRES)
) u_merger (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ready(hit_ready_q),
    .nonempty(nonempty),
    .heads(heads),
    .grant(grant),
    .hit_valid(hit_valid),
    .hit_data(hit_data)
);

endmodule
