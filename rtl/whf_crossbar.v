// Write crossbar: input buffers, bank arbiters, ring pointers and the sweep.
// Each bank grants one of the partitions whose head record targets it, round
// robin, and the granted record goes to the bank's write register, which
// drives port 0 in the next cycle. The ring of the written wire advances its
// write pointer and fill count at the end of the grant cycle. A sweep visits
// one ring per cycle and empties a ring whose newest entry is too old.
module whf_crossbar #(
    parameter WIRES = 8,
    parameter PTR_BITS = $clog2(256 / (WIRES / 2)),
    parameter FILL_BITS = $clog2(256 / (WIRES / 2) + 1)
) (
    input  wire                            clk,
    input  wire                            rst_n,
    input  wire                            scan_en,
    input  wire [17:0]                     tcount,
    input  wire [3:0]                      hit_valid,
    input  wire [4*32-1:0]                 hit_data,
    output wire [3:0]                      hit_ready,
    input  wire                            hold,
    input  wire [7:0]                      bank_busy,
    output wire [8*4-1:0]                  write_grant,
    output wire [4*6-1:0]                  head_wire,
    output wire [4*18-1:0]                 head_time,
    output wire [4*WIRES*PTR_BITS-1:0]     ring_wptr,
    output wire [4*WIRES*FILL_BITS-1:0]    ring_fill,
    output wire [4*WIRES-1:0]              ring_write,
    output wire [7:0]                      write_valid,
    output wire [8*8-1:0]                  write_addr,
    output wire [8*32-1:0]                 write_data
);

localparam WIRE_COUNT = 4 * WIRES;
localparam [31:0] RING = 256 / (WIRES / 2);
localparam [PTR_BITS-1:0] LAST_INDEX = RING[PTR_BITS-1:0] - 1'b1;
localparam [FILL_BITS-1:0] FULL = RING[FILL_BITS-1:0];
localparam [31:0] WIRE_TOP = WIRE_COUNT - 1;
localparam [5:0] LAST_WIRE = WIRE_TOP[5:0];

// Input buffers
wire [3:0]      head_valid;
wire [4*32-1:0] head_word;
wire [3:0]      pop;

genvar part;
generate
    for (part = 0; part < 4; part = part + 1) begin : gen_partition
        whf_input_buffer #(
            .WIRES(WIRES),
            .PARTITION(part)
        ) u_input_buffer (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .tcount(tcount),
            .hit_valid(hit_valid[part]),
            .hit_data(hit_data[part*32 +: 32]),
            .hit_ready(hit_ready[part]),
            .pop(pop[part]),
            .head_valid(head_valid[part]),
            .head_wire(head_wire[part*6 +: 6]),
            .head_word(head_word[part*32 +: 32])
        );

        assign head_time[part*18 +: 18] = head_word[part*32+13 +: 18];
        assign pop[part] = write_grant[part] | write_grant[4+part] | write_grant[8+part] | write_grant[12+part]
                         | write_grant[16+part] | write_grant[20+part] | write_grant[24+part] | write_grant[28+part];
    end
endgenerate

// Ring state
wire [WIRE_COUNT*6-1:0]        ring_newest_bus;
wire [WIRE_COUNT-1:0]          ring_nonempty;
wire [WIRE_COUNT*8-1:0]        ring_addr_bus;
reg  [5:0]                     sweep_ring;
wire                           sweep_stale;

genvar ring;
generate
    for (ring = 0; ring < WIRE_COUNT; ring = ring + 1) begin : gen_ring
        localparam RING_PART = ring / WIRES;
        localparam RING_BANK = ring % 8;
        localparam [31:0] BASE = (ring / 8) * RING;
        localparam [7:0] RING_BASE = BASE[7:0];
        localparam [5:0] RING_WIRE = ring;

        wire written = write_grant[RING_BANK*4 + RING_PART] & (head_wire[RING_PART*6 +: 6] == RING_WIRE);
        wire cleared = sweep_stale & (sweep_ring == RING_WIRE);

        // Pointer and newest time, bits [17:12]
        wire                pointer_gclk;
        reg  [PTR_BITS-1:0] pointer;
        reg  [5:0]          newest;

        whf_clock_gate u_gate (
            .clk(clk),
            .enable(written),
            .scan_en(scan_en),
            .gclk(pointer_gclk)
        );

        always @(posedge pointer_gclk or negedge rst_n) begin
            if (!rst_n) begin
                pointer <= {PTR_BITS{1'b0}};
                newest <= 6'd0;
            end else begin
                pointer <= (pointer == LAST_INDEX) ? {PTR_BITS{1'b0}} : pointer + 1'b1;
                newest <= head_word[RING_PART*32+25 +: 6];
            end
        end

        // Fill count: the sweep empties before a write of the same cycle adds
        reg [FILL_BITS-1:0] fill;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fill <= {FILL_BITS{1'b0}};
            end else if (written) begin
                if (cleared) begin
                    fill <= {{(FILL_BITS-1){1'b0}}, 1'b1};
                end else if (fill != FULL) begin
                    fill <= fill + 1'b1;
                end
            end else if (cleared) begin
                fill <= {FILL_BITS{1'b0}};
            end
        end

        assign ring_write[ring] = written;
        assign ring_wptr[ring*PTR_BITS +: PTR_BITS] = pointer;
        assign ring_fill[ring*FILL_BITS +: FILL_BITS] = fill;
        assign ring_newest_bus[ring*6 +: 6] = newest;
        assign ring_nonempty[ring] = fill != {FILL_BITS{1'b0}};

        assign ring_addr_bus[ring*8 +: 8] = RING_BASE + {{(8-PTR_BITS){1'b0}}, pointer};
    end
endgenerate

// Head write address of each partition
wire [4*8-1:0] head_addr;

generate
    for (part = 0; part < 4; part = part + 1) begin : gen_head_addr
        localparam [31:0] FIRST = part * WIRES;
        localparam [5:0] FIRST_WIRE = FIRST[5:0];

        wire [5:0] offset = head_wire[part*6 +: 6] - FIRST_WIRE;
        reg  [7:0] selected;
        integer    index;

        always @(*) begin
            selected = 8'd0;
            for (index = 0; index < WIRES; index = index + 1) begin
                selected = selected | ({8{offset == index[5:0]}} & ring_addr_bus[(part*WIRES+index)*8 +: 8]);
            end
        end

        assign head_addr[part*8 +: 8] = selected;
    end
endgenerate

// Bank arbiters and write registers
genvar bank;
generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
        localparam [2:0] BANK = bank;

        wire [3:0] request;
        reg  [3:0] grant;
        reg  [1:0] last;
        reg  [1:0] candidate;
        reg        valid;
        integer    step;

        // Requests, held back by the builder
        assign request[0] = head_valid[0] & (head_wire[2:0] == BANK) & ~hold & ~bank_busy[bank];
        assign request[1] = head_valid[1] & (head_wire[8:6] == BANK) & ~hold & ~bank_busy[bank];
        assign request[2] = head_valid[2] & (head_wire[14:12] == BANK) & ~hold & ~bank_busy[bank];
        assign request[3] = head_valid[3] & (head_wire[20:18] == BANK) & ~hold & ~bank_busy[bank];

        // Round robin, starting after the partition granted last
        always @(*) begin
            grant = 4'd0;
            for (step = 4; step >= 1; step = step - 1) begin
                candidate = last + step[1:0];
                if (request[candidate]) begin
                    grant = 4'd1 << candidate;
                end
            end
        end

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                last <= 2'd3;
                valid <= 1'b0;
            end else begin
                if (grant != 4'd0) begin
                    last <= {grant[3] | grant[2], grant[3] | grant[1]};
                end
                valid <= grant != 4'd0;
            end
        end

        assign write_grant[bank*4 +: 4] = grant;

        // Write register, loaded on a grant
        wire       write_gclk;
        reg  [7:0] addr;
        reg [31:0] data;

        whf_clock_gate u_gate (
            .clk(clk),
            .enable(grant != 4'd0),
            .scan_en(scan_en),
            .gclk(write_gclk)
        );

        always @(posedge write_gclk) begin
            addr <= ({8{grant[0]}} & head_addr[7:0]) | ({8{grant[1]}} & head_addr[15:8])
                  | ({8{grant[2]}} & head_addr[23:16]) | ({8{grant[3]}} & head_addr[31:24]);
            data <= ({32{grant[0]}} & head_word[31:0]) | ({32{grant[1]}} & head_word[63:32])
                  | ({32{grant[2]}} & head_word[95:64]) | ({32{grant[3]}} & head_word[127:96]);
        end

        assign write_valid[bank] = valid;
        assign write_addr[bank*8 +: 8] = addr;
        assign write_data[bank*32 +: 32] = data;
    end
endgenerate

// Sweep, one ring per cycle
reg     [5:0] sweep_newest;
reg           sweep_nonempty;
integer       sweep_index;

always @(*) begin
    sweep_newest = 6'd0;
    sweep_nonempty = 1'b0;
    for (sweep_index = 0; sweep_index < WIRE_COUNT; sweep_index = sweep_index + 1) begin
        sweep_newest = sweep_newest | ({6{sweep_ring == sweep_index[5:0]}} & ring_newest_bus[sweep_index*6 +: 6]);
        sweep_nonempty = sweep_nonempty | ((sweep_ring == sweep_index[5:0]) & ring_nonempty[sweep_index]);
    end
end

wire [5:0] sweep_age = tcount[17:12] - sweep_newest;

assign sweep_stale = sweep_nonempty & (sweep_age > 6'd16);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sweep_ring <= 6'd0;
    end else if (sweep_ring == LAST_WIRE) begin
        sweep_ring <= 6'd0;
    end else begin
        sweep_ring <= sweep_ring + 6'd1;
    end
end

endmodule
