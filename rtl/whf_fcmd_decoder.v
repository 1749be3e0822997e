// Fast-command decoder and configuration registers of the top.
// Each word is registered at the pins and decoded in the next cycle. An
// address word is decoded into its targets at once, and the data word that
// must follow in the very next cycle writes them. Any other word after an
// address, and any data word without one, is discarded and still acts.
module whf_fcmd_decoder #(
    parameter WIRES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        fcmd_valid,
    input  wire [15:0] fcmd_data,
    output wire        bcr,
    output wire        ecr,
    output wire        discard,
    output reg  [3:0]  cfg_valid,
    output reg  [4:0]  cfg_addr,
    output reg  [11:0] cfg_data,
    output reg  [4:0]  seg_window,
    output reg  [11:0] ro_offset,
    output reg  [11:0] ro_width,
    output reg  [11:0] ro_limit
);

localparam [3:0] OP_BCR = 4'd1;
localparam [3:0] OP_ECR = 4'd2;
localparam [3:0] OP_ADDR = 4'd3;
localparam [3:0] OP_DATA = 4'd4;

localparam [11:0] ADDR_PEDESTAL = 12'h040;
localparam [11:0] ADDR_RISE = 12'h044;
localparam [11:0] ADDR_WINDOW = 12'h050;
localparam [11:0] ADDR_OFFSET = 12'h051;
localparam [11:0] ADDR_WIDTH = 12'h052;
localparam [11:0] ADDR_LIMIT = 12'h053;

localparam [4:0] LOCAL_PEDESTAL = 5'd16;
localparam [4:0] LOCAL_RISE = 5'd17;

localparam integer WIRES_1 = WIRES;
localparam integer WIRES_2 = 2 * WIRES;
localparam integer WIRES_3 = 3 * WIRES;
localparam integer WIRES_4 = 4 * WIRES;
localparam [5:0] FIRST_WIRE_1 = WIRES_1[5:0];
localparam [5:0] FIRST_WIRE_2 = WIRES_2[5:0];
localparam [5:0] FIRST_WIRE_3 = WIRES_3[5:0];
localparam [5:0] WIRE_COUNT = WIRES_4[5:0];

// Input register
reg        word_valid;
reg [15:0] word;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        word_valid <= 1'b0;
    end else begin
        word_valid <= fcmd_valid;
    end
end

always @(posedge clk) begin
    word <= fcmd_data;
end

wire [3:0]  opcode = word[15:12];
wire [11:0] payload = word[11:0];
wire        addr_word = word_valid & (opcode == OP_ADDR);
wire        data_word = word_valid & (opcode == OP_DATA);

assign bcr = word_valid & (opcode == OP_BCR);
assign ecr = word_valid & (opcode == OP_ECR);

// Packet framing
reg addr_pending;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        addr_pending <= 1'b0;
    end else begin
        addr_pending <= addr_word;
    end
end

wire write = addr_pending & data_word;

assign discard = addr_pending ^ data_word;

// Wire address split into partition and local wire
wire [5:0] wire_index = payload[5:0];
wire       is_wire = (payload[11:6] == 6'd0) & (wire_index < WIRE_COUNT);
reg  [1:0] wire_partition;
reg  [4:0] wire_local;

always @(*) begin
    if (wire_index >= FIRST_WIRE_3) begin
        wire_partition = 2'd3;
        wire_local = wire_index[4:0] - FIRST_WIRE_3[4:0];
    end else if (wire_index >= FIRST_WIRE_2) begin
        wire_partition = 2'd2;
        wire_local = wire_index[4:0] - FIRST_WIRE_2[4:0];
    end else if (wire_index >= FIRST_WIRE_1) begin
        wire_partition = 2'd1;
        wire_local = wire_index[4:0] - FIRST_WIRE_1[4:0];
    end else begin
        wire_partition = 2'd0;
        wire_local = wire_index[4:0];
    end
end

// Address targets, taken from every word and used only after an address word
reg  [3:0] next_partitions;
reg  [4:0] next_local;

always @(*) begin
    next_partitions = 4'd0;
    next_local = wire_local;
    if (is_wire) begin
        next_partitions[wire_partition] = 1'b1;
    end else if (payload[11:2] == ADDR_PEDESTAL[11:2]) begin
        next_partitions[payload[1:0]] = 1'b1;
        next_local = LOCAL_PEDESTAL;
    end else if (payload == ADDR_RISE) begin
        next_partitions = 4'b1111;
        next_local = LOCAL_RISE;
    end
end

reg [3:0] target_partitions;
reg [4:0] target_local;
reg       target_window;
reg       target_offset;
reg       target_width;
reg       target_limit;

always @(posedge clk) begin
    target_partitions <= next_partitions;
    target_local <= next_local;
    target_window <= (payload == ADDR_WINDOW);
    target_offset <= (payload == ADDR_OFFSET);
    target_width <= (payload == ADDR_WIDTH);
    target_limit <= (payload == ADDR_LIMIT);
end

// Partition configuration port
wire partition_write = write & (target_partitions != 4'd0);
wire cfg_gclk;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        cfg_valid <= 4'd0;
    end else begin
        cfg_valid <= write ? target_partitions : 4'd0;
    end
end

whf_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(partition_write),
    .scan_en(scan_en),
    .gclk(cfg_gclk)
);

always @(posedge cfg_gclk) begin
    cfg_addr <= target_local;
    cfg_data <= payload;
end

// Segment window
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        seg_window <= 5'd4;
    end else if (write & target_window) begin
        seg_window <= payload[4:0];
    end
end

// Readout offset and width, gates open in reset as for the marks of the
// time base
wire offset_gclk;
wire width_gclk;

whf_clock_gate u_offset_gate (
    .clk(clk),
    .enable((write & target_offset) | ~rst_n),
    .scan_en(scan_en),
    .gclk(offset_gclk)
);

whf_clock_gate u_width_gate (
    .clk(clk),
    .enable((write & target_width) | ~rst_n),
    .scan_en(scan_en),
    .gclk(width_gclk)
);

always @(posedge offset_gclk or negedge rst_n) begin
    if (!rst_n) begin
        ro_offset <= 12'd64;
    end else begin
        ro_offset <= payload;
    end
end

always @(posedge width_gclk or negedge rst_n) begin
    if (!rst_n) begin
        ro_width <= 12'd32;
    end else begin
        ro_width <= payload;
    end
end

// Record limit
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ro_limit <= 12'd4095;
    end else if (write & target_limit) begin
        ro_limit <= payload;
    end
end

endmodule
