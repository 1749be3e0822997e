// Platte-WHF top level: four hit-finder partitions, eight SRAM banks and the hub.
// Each bank is a whf_bank instance u_bank_N with its SRAM wrapper inside as
// u_sram, so the macro is u_bank_N.u_sram.u_macro.
module whf_top #(
    parameter WIRES = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_mode,
    input  wire                  scan_en,
    input  wire [7:0]            scan_in,
    output wire [7:0]            scan_out,
    input  wire [40*WIRES-1:0]   sample_data,
    input  wire                  fcmd_valid,
    input  wire [15:0]           fcmd_data,
    input  wire                  l1a_valid,
    input  wire [11:0]           l1a_time,
    output wire                  seg_valid,
    output wire [31:0]           seg_data,
    output wire                  ro_valid,
    output wire [31:0]           ro_data,
    input  wire                  ro_ready
);

localparam WIRE_COUNT = 4 * WIRES;
localparam PTR_BITS = $clog2(256 / (WIRES / 2));
localparam FILL_BITS = $clog2(256 / (WIRES / 2) + 1);

// Reset synchronizer
wire reset_n;

whf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
);

// Time base and fast commands
wire        bcr;
wire        ecr;
wire        discard;
wire [17:0] tcount;
wire [17:0] mark_cur;
wire [17:0] mark_prev;
wire        mark_aged;
wire [11:0] time_now;
wire [3:0]  cfg_valid;
wire [4:0]  cfg_addr;
wire [11:0] cfg_data;
wire [4:0]  seg_window;
wire [11:0] ro_offset;
wire [11:0] ro_width;
wire [11:0] ro_limit;

whf_timebase u_timebase (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .bcr(bcr),
    .tcount(tcount),
    .mark_cur(mark_cur),
    .mark_prev(mark_prev),
    .mark_aged(mark_aged),
    .time_now(time_now)
);

whf_fcmd_decoder #(
    .WIRES(WIRES)
) u_fcmd_decoder (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .fcmd_valid(fcmd_valid),
    .fcmd_data(fcmd_data),
    .bcr(bcr),
    .ecr(ecr),
    .discard(discard),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .seg_window(seg_window),
    .ro_offset(ro_offset),
    .ro_width(ro_width),
    .ro_limit(ro_limit)
);

// Partitions, with the top's own scan sections stitched in after synthesis
wire [3:0]      hit_valid;
wire [4*32-1:0] hit_data;
wire [3:0]      hit_ready;
wire [3:0]      hit_dropped;

// The hardened partition's netlist has no WIRES: a simulation that takes it
// for the RTL ignores the override, which is right at WIRES = 8 only
/* verilator lint_off PINNOTFOUND */
whf_hitfind #(
    .WIRES(WIRES)
) u_hitfind_0 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .sample_in(sample_data[0 +: 10*WIRES]),
    .time_now(time_now),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .hit_valid(hit_valid[0]),
    .hit_data(hit_data[31:0]),
    .hit_ready(hit_ready[0]),
    .hit_dropped(hit_dropped[0])
);

whf_hitfind #(
    .WIRES(WIRES)
) u_hitfind_1 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .sample_in(sample_data[10*WIRES +: 10*WIRES]),
    .time_now(time_now),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .hit_valid(hit_valid[1]),
    .hit_data(hit_data[63:32]),
    .hit_ready(hit_ready[1]),
    .hit_dropped(hit_dropped[1])
);

whf_hitfind #(
    .WIRES(WIRES)
) u_hitfind_2 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .sample_in(sample_data[20*WIRES +: 10*WIRES]),
    .time_now(time_now),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .hit_valid(hit_valid[2]),
    .hit_data(hit_data[95:64]),
    .hit_ready(hit_ready[2]),
    .hit_dropped(hit_dropped[2])
);

whf_hitfind #(
    .WIRES(WIRES)
) u_hitfind_3 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .sample_in(sample_data[30*WIRES +: 10*WIRES]),
    .time_now(time_now),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .hit_valid(hit_valid[3]),
    .hit_data(hit_data[127:96]),
    .hit_ready(hit_ready[3]),
    .hit_dropped(hit_dropped[3])
);
/* verilator lint_on PINNOTFOUND */

// Write crossbar
wire                            hold;
wire [7:0]                      bank_busy;
wire [8*4-1:0]                  write_grant;
wire [4*6-1:0]                  head_wire;
wire [4*18-1:0]                 head_time;
wire [WIRE_COUNT*PTR_BITS-1:0]  ring_wptr;
wire [WIRE_COUNT*FILL_BITS-1:0] ring_fill;
wire [WIRE_COUNT-1:0]           ring_write;
wire [7:0]                      write_valid;
wire [8*8-1:0]                  write_addr;
wire [8*32-1:0]                 write_data;

whf_crossbar #(
    .WIRES(WIRES)
) u_crossbar (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .tcount(tcount),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_ready(hit_ready),
    .hold(hold),
    .bank_busy(bank_busy),
    .write_grant(write_grant),
    .head_wire(head_wire),
    .head_time(head_time),
    .ring_wptr(ring_wptr),
    .ring_fill(ring_fill),
    .ring_write(ring_write),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data)
);

// Segment builder
wire [7:0]      lookup_left_valid;
wire [8*8-1:0]  lookup_left_addr;
wire [7:0]      lookup_right_valid;
wire [8*8-1:0]  lookup_right_addr;
wire            lookup_issue;
wire [7:0]      lookup_ok;
wire [7:0]      return_left_valid;
wire [8*18-1:0] return_left_time;
wire [7:0]      return_right_valid;
wire [8*18-1:0] return_right_time;
wire            seg_dropped;

whf_segment_builder #(
    .WIRES(WIRES)
) u_builder (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_grant(write_grant),
    .head_wire(head_wire),
    .head_time(head_time),
    .ring_wptr(ring_wptr),
    .ring_fill(ring_fill),
    .ring_write(ring_write),
    .hold(hold),
    .bank_busy(bank_busy),
    .lookup_request_left_valid(lookup_left_valid),
    .lookup_request_left_addr(lookup_left_addr),
    .lookup_request_right_valid(lookup_right_valid),
    .lookup_request_right_addr(lookup_right_addr),
    .lookup_issue(lookup_issue),
    .lookup_ok(lookup_ok),
    .return_left_valid(return_left_valid),
    .return_left_time(return_left_time),
    .return_right_valid(return_right_valid),
    .return_right_time(return_right_time),
    .mark_cur(mark_cur),
    .mark_aged(mark_aged),
    .mark_prev_low(mark_prev[11:0]),
    .seg_window(seg_window),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_dropped(seg_dropped)
);

// Readout
wire        rd_valid;
wire [2:0]  rd_bank;
wire [7:0]  rd_addr;
wire        rd_urgent;
wire        rd_grant;
wire        rd_rvalid;
wire [31:0] rd_rdata;

whf_readout #(
    .WIRES(WIRES)
) u_readout (
    .clk(clk),
    .rst_n(reset_n),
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
    .hit_dropped_any(|hit_dropped),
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
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_ready(ro_ready)
);

// Banks
wire [7:0]      read_grant;
wire [7:0]      return_read_valid;
wire [8*32-1:0] return_read_data;

whf_bank u_bank_0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[0]),
    .write_addr(write_addr[7:0]),
    .write_data(write_data[31:0]),
    .lookup_left_valid(lookup_left_valid[0]),
    .lookup_left_addr(lookup_left_addr[7:0]),
    .lookup_right_valid(lookup_right_valid[0]),
    .lookup_right_addr(lookup_right_addr[7:0]),
    .lookup_issue(lookup_issue),
    .lookup_ok(lookup_ok[0]),
    .read_valid(rd_valid & (rd_bank == 3'd0)),
    .read_urgent(rd_urgent),
    .read_addr(rd_addr),
    .read_grant(read_grant[0]),
    .return_left_valid(return_left_valid[0]),
    .return_left_time(return_left_time[17:0]),
    .return_right_valid(return_right_valid[0]),
    .return_right_time(return_right_time[17:0]),
    .return_read_valid(return_read_valid[0]),
    .return_read_data(return_read_data[31:0])
);

whf_bank u_bank_1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[1]),
    .write_addr(write_addr[15:8]),
    .write_data(write_data[63:32]),
    .lookup_left_valid(lookup_left_valid[1]),
    .lookup_left_addr(lookup_left_addr[15:8]),
    .lookup_right_valid(lookup_right_valid[1]),
    .lookup_right_addr(lookup_right_addr[15:8]),
    .lookup_issue(lookup_issue),
    .lookup_ok(lookup_ok[1]),
    .read_valid(rd_valid & (rd_bank == 3'd1)),
    .read_urgent(rd_urgent),
    .read_addr(rd_addr),
    .read_grant(read_grant[1]),
    .return_left_valid(return_left_valid[1]),
    .return_left_time(return_left_time[35:18]),
    .return_right_valid(return_right_valid[1]),
    .return_right_time(return_right_time[35:18]),
    .return_read_valid(return_read_valid[1]),
    .return_read_data(return_read_data[63:32])
);

whf_bank u_bank_2 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[2]),
    .write_addr(write_addr[23:16]),
    .write_data(write_data[95:64]),
    .lookup_left_valid(lookup_left_valid[2]),
    .lookup_left_addr(lookup_left_addr[23:16]),
    .lookup_right_valid(lookup_right_valid[2]),
    .lookup_right_addr(lookup_right_addr[23:16]),
    .lookup_issue(lookup_issue),
    .lookup_ok(lookup_ok[2]),
    .read_valid(rd_valid & (rd_bank == 3'd2)),
    .read_urgent(rd_urgent),
    .read_addr(rd_addr),
    .read_grant(read_grant[2]),
    .return_left_valid(return_left_valid[2]),
    .return_left_time(return_left_time[53:36]),
    .return_right_valid(return_right_valid[2]),
    .return_right_time(return_right_time[53:36]),
    .return_read_valid(return_read_valid[2]),
    .return_read_data(return_read_data[95:64])
);

whf_bank u_bank_3 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[3]),
    .write_addr(write_addr[31:24]),
    .write_data(write_data[127:96]),
    .lookup_left_valid(lookup_left_valid[3]),
    .lookup_left_addr(lookup_left_addr[31:24]),
    .lookup_right_valid(lookup_right_valid[3]),
    .lookup_right_addr(lookup_right_addr[31:24]),
    .lookup_issue(lookup_issue),
    .lookup_ok(lookup_ok[3]),
    .read_valid(rd_valid & (rd_bank == 3'd3)),
    .read_urgent(rd_urgent),
    .read_addr(rd_addr),
    .read_grant(read_grant[3]),
    .return_left_valid(return_left_valid[3]),
    .return_left_time(return_left_time[71:54]),
    .return_right_valid(return_right_valid[3]),
    .return_right_time(return_right_time[71:54]),
    .return_read_valid(return_read_valid[3]),
    .return_read_data(return_read_data[127:96])
);

whf_bank u_bank_4 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[4]),
    .write_addr(write_addr[39:32]),
    .write_data(write_data[159:128]),
    .lookup_left_valid(lookup_left_valid[4]),
    .lookup_left_addr(lookup_left_addr[39:32]),
    .lookup_right_valid(lookup_right_valid[4]),
    .lookup_right_addr(lookup_right_addr[39:32]),
    .lookup_issue(lookup_issue),
    .lookup_ok(lookup_ok[4]),
    .read_valid(rd_valid & (rd_bank == 3'd4)),
    .read_urgent(rd_urgent),
    .read_addr(rd_addr),
    .read_grant(read_grant[4]),
    .return_left_valid(return_left_valid[4]),
    .return_left_time(return_left_time[89:72]),
    .return_right_valid(return_right_valid[4]),
    .return_right_time(return_right_time[89:72]),
    .return_read_valid(return_read_valid[4]),
    .return_read_data(return_read_data[159:128])
);

whf_bank u_bank_5 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[5]),
    .write_addr(write_addr[47:40]),
    .write_data(write_data[191:160]),
    .lookup_left_valid(lookup_left_valid[5]),
    .lookup_left_addr(lookup_left_addr[47:40]),
    .lookup_right_valid(lookup_right_valid[5]),
    .lookup_right_addr(lookup_right_addr[47:40]),
    .lookup_issue(lookup_issue),
    .lookup_ok(lookup_ok[5]),
    .read_valid(rd_valid & (rd_bank == 3'd5)),
    .read_urgent(rd_urgent),
    .read_addr(rd_addr),
    .read_grant(read_grant[5]),
    .return_left_valid(return_left_valid[5]),
    .return_left_time(return_left_time[107:90]),
    .return_right_valid(return_right_valid[5]),
    .return_right_time(return_right_time[107:90]),
    .return_read_valid(return_read_valid[5]),
    .return_read_data(return_read_data[191:160])
);

whf_bank u_bank_6 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[6]),
    .write_addr(write_addr[55:48]),
    .write_data(write_data[223:192]),
    .lookup_left_valid(lookup_left_valid[6]),
    .lookup_left_addr(lookup_left_addr[55:48]),
    .lookup_right_valid(lookup_right_valid[6]),
    .lookup_right_addr(lookup_right_addr[55:48]),
    .lookup_issue(lookup_issue),
    .lookup_ok(lookup_ok[6]),
    .read_valid(rd_valid & (rd_bank == 3'd6)),
    .read_urgent(rd_urgent),
    .read_addr(rd_addr),
    .read_grant(read_grant[6]),
    .return_left_valid(return_left_valid[6]),
    .return_left_time(return_left_time[125:108]),
    .return_right_valid(return_right_valid[6]),
    .return_right_time(return_right_time[125:108]),
    .return_read_valid(return_read_valid[6]),
    .return_read_data(return_read_data[223:192])
);

whf_bank u_bank_7 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[7]),
    .write_addr(write_addr[63:56]),
    .write_data(write_data[255:224]),
    .lookup_left_valid(lookup_left_valid[7]),
    .lookup_left_addr(lookup_left_addr[63:56]),
    .lookup_right_valid(lookup_right_valid[7]),
    .lookup_right_addr(lookup_right_addr[63:56]),
    .lookup_issue(lookup_issue),
    .lookup_ok(lookup_ok[7]),
    .read_valid(rd_valid & (rd_bank == 3'd7)),
    .read_urgent(rd_urgent),
    .read_addr(rd_addr),
    .read_grant(read_grant[7]),
    .return_left_valid(return_left_valid[7]),
    .return_left_time(return_left_time[143:126]),
    .return_right_valid(return_right_valid[7]),
    .return_right_time(return_right_time[143:126]),
    .return_read_valid(return_read_valid[7]),
    .return_read_data(return_read_data[255:224])
);

// Readout returns: one read is granted per cycle, so at most one bank returns
reg [31:0] read_data_any;
integer    bank_index;

always @(*) begin
    read_data_any = 32'd0;
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
        read_data_any = read_data_any | ({32{return_read_valid[bank_index]}} & return_read_data[bank_index*32 +: 32]);
    end
end

assign rd_grant = |read_grant;
assign rd_rvalid = |return_read_valid;
assign rd_rdata = read_data_any;

endmodule
