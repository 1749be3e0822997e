// One SRAM bank with its port scheduler, bank-local registers and returns.
// Port 0 takes the write when there is one. An urgent readout takes port 1,
// the lookups of the bank take the ports that are left, and a plain readout
// gets a port that no lookup wants. Every read, on either port, takes exactly
// four cycles from its request register to the return registers.
module whf_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire        lookup_left_valid,
    input  wire [7:0]  lookup_left_addr,
    input  wire        lookup_right_valid,
    input  wire [7:0]  lookup_right_addr,
    input  wire        lookup_issue,
    output wire        lookup_ok,
    input  wire        read_valid,
    input  wire        read_urgent,
    input  wire [7:0]  read_addr,
    output wire        read_grant,
    output reg         return_left_valid,
    output reg  [17:0] return_left_time,
    output reg         return_right_valid,
    output reg  [17:0] return_right_time,
    output reg         return_read_valid,
    output reg  [31:0] return_read_data
);

localparam [1:0] KIND_NONE = 2'd0;
localparam [1:0] KIND_LEFT = 2'd1;
localparam [1:0] KIND_RIGHT = 2'd2;
localparam [1:0] KIND_READ = 2'd3;

// Port scheduler. It belongs in the hub, since lookup_ok goes through the
// builder and comes back as the row issue in the same cycle; only the
// bank-local and capture registers sit at the SRAM.
wire urgent = read_valid & read_urgent;
wire lookup_none = ~lookup_left_valid & ~lookup_right_valid;
wire lookup_one = lookup_left_valid ^ lookup_right_valid;
wire lookup_both = lookup_left_valid & lookup_right_valid;

assign lookup_ok = lookup_none | (lookup_one & ~(urgent & write_valid)) | (lookup_both & ~urgent & ~write_valid);

// A plain readout is granted from the requests alone, not from the issue, to
// keep rd_grant short. A port left idle by a held lookup row is not offered.
assign read_grant = read_valid & (read_urgent | lookup_none | (lookup_one & ~write_valid));

wire lookup_port1 = lookup_issue & ~urgent & ~lookup_none;
wire lookup_port0 = lookup_issue & (urgent ? lookup_one : lookup_both);
wire read_port1 = urgent | (read_grant & ~lookup_port1);
wire read_port0 = read_grant & ~urgent & lookup_port1;
wire left_on_port0 = urgent & lookup_left_valid;

wire       port0_enable = write_valid | lookup_port0 | read_port0;
wire       port1_enable = lookup_port1 | read_port1;
wire [7:0] port0_lookup_addr = left_on_port0 ? lookup_left_addr : lookup_right_addr;
wire [7:0] port1_lookup_addr = lookup_left_valid ? lookup_left_addr : lookup_right_addr;
wire [7:0] port0_addr = write_valid ? write_addr : (lookup_port0 ? port0_lookup_addr : read_addr);
wire [7:0] port1_addr = lookup_port1 ? port1_lookup_addr : read_addr;

wire [1:0] port0_kind = lookup_port0 ? (left_on_port0 ? KIND_LEFT : KIND_RIGHT) : (read_port0 ? KIND_READ : KIND_NONE);
wire [1:0] port1_kind = lookup_port1 ? (lookup_left_valid ? KIND_LEFT : KIND_RIGHT) : (read_port1 ? KIND_READ : KIND_NONE);

// Bank-local registers at the SRAM pins
reg        port0_enable_q;
reg        port0_write_q;
reg        port1_enable_q;
reg [7:0]  port0_addr_q;
reg [31:0] port0_data_q;
reg [7:0]  port1_addr_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        port0_enable_q <= 1'b0;
        port0_write_q <= 1'b0;
        port1_enable_q <= 1'b0;
    end else begin
        port0_enable_q <= port0_enable;
        port0_write_q <= write_valid;
        port1_enable_q <= port1_enable;
    end
end

wire port0_addr_gclk;
wire port0_data_gclk;
wire port1_addr_gclk;

whf_clock_gate u_port0_addr_gate (
    .clk(clk),
    .enable(port0_enable),
    .scan_en(scan_en),
    .gclk(port0_addr_gclk)
);

whf_clock_gate u_port0_data_gate (
    .clk(clk),
    .enable(write_valid),
    .scan_en(scan_en),
    .gclk(port0_data_gclk)
);

whf_clock_gate u_port1_addr_gate (
    .clk(clk),
    .enable(port1_enable),
    .scan_en(scan_en),
    .gclk(port1_addr_gclk)
);

always @(posedge port0_addr_gclk) begin
    port0_addr_q <= port0_addr;
end

always @(posedge port0_data_gclk) begin
    port0_data_q <= write_data;
end

always @(posedge port1_addr_gclk) begin
    port1_addr_q <= port1_addr;
end

// SRAM
wire [31:0] sram_rdata0;
wire [31:0] sram_rdata1;

whf_sram_256x32 u_sram (
    .clk(clk),
    .enable0(port0_enable_q),
    .write0(port0_write_q),
    .addr0(port0_addr_q),
    .wdata0(port0_data_q),
    .rdata0(sram_rdata0),
    .enable1(port1_enable_q),
    .addr1(port1_addr_q),
    .rdata1(sram_rdata1)
);

// Bank-local capture registers, loaded at the rising edge after the data
reg        read0_pending;
reg        read1_pending;
reg [31:0] capture0;
reg [31:0] capture1;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read0_pending <= 1'b0;
        read1_pending <= 1'b0;
    end else begin
        read0_pending <= port0_enable_q & ~port0_write_q;
        read1_pending <= port1_enable_q;
    end
end

wire capture0_gclk;
wire capture1_gclk;

whf_clock_gate u_capture0_gate (
    .clk(clk),
    .enable(read0_pending),
    .scan_en(scan_en),
    .gclk(capture0_gclk)
);

whf_clock_gate u_capture1_gate (
    .clk(clk),
    .enable(read1_pending),
    .scan_en(scan_en),
    .gclk(capture1_gclk)
);

always @(posedge capture0_gclk) begin
    capture0 <= sram_rdata0;
end

always @(posedge capture1_gclk) begin
    capture1 <= sram_rdata1;
end

// Request kinds, kept in the hub until the data returns
reg [1:0] port0_kind_1;
reg [1:0] port0_kind_2;
reg [1:0] port0_kind_3;
reg [1:0] port1_kind_1;
reg [1:0] port1_kind_2;
reg [1:0] port1_kind_3;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        port0_kind_1 <= KIND_NONE;
        port0_kind_2 <= KIND_NONE;
        port0_kind_3 <= KIND_NONE;
        port1_kind_1 <= KIND_NONE;
        port1_kind_2 <= KIND_NONE;
        port1_kind_3 <= KIND_NONE;
    end else begin
        port0_kind_1 <= port0_kind;
        port0_kind_2 <= port0_kind_1;
        port0_kind_3 <= port0_kind_2;
        port1_kind_1 <= port1_kind;
        port1_kind_2 <= port1_kind_1;
        port1_kind_3 <= port1_kind_2;
    end
end

// Hub return registers
wire left0 = port0_kind_3 == KIND_LEFT;
wire left1 = port1_kind_3 == KIND_LEFT;
wire right0 = port0_kind_3 == KIND_RIGHT;
wire right1 = port1_kind_3 == KIND_RIGHT;
wire read0 = port0_kind_3 == KIND_READ;
wire read1 = port1_kind_3 == KIND_READ;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        return_left_valid <= 1'b0;
        return_right_valid <= 1'b0;
        return_read_valid <= 1'b0;
    end else begin
        return_left_valid <= left0 | left1;
        return_right_valid <= right0 | right1;
        return_read_valid <= read0 | read1;
    end
end

wire left_gclk;
wire right_gclk;
wire read_gclk;

whf_clock_gate u_left_gate (
    .clk(clk),
    .enable(left0 | left1),
    .scan_en(scan_en),
    .gclk(left_gclk)
);

whf_clock_gate u_right_gate (
    .clk(clk),
    .enable(right0 | right1),
    .scan_en(scan_en),
    .gclk(right_gclk)
);

whf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read0 | read1),
    .scan_en(scan_en),
    .gclk(read_gclk)
);

always @(posedge left_gclk) begin
    return_left_time <= left0 ? capture0[30:13] : capture1[30:13];
end

always @(posedge right_gclk) begin
    return_right_time <= right0 ? capture0[30:13] : capture1[30:13];
end

always @(posedge read_gclk) begin
    return_read_data <= read0 ? capture0 : capture1;
end

endmodule
