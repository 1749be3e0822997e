// Sixteen-entry segment FIFO, up to four writes and one read per cycle.
// The new segments are written in order into consecutive entries, and those
// that find no free entry are dropped. The FIFO is kept in four columns
// (entry index modulo 4), so each column gets one rotated input word and
// every entry needs only its enable. The head goes to the output register
// in every cycle in which the FIFO is not empty.
module whf_segment_fifo (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire [3:0]     in_valid,
    input  wire [4*32-1:0] in_word,
    output reg            seg_valid,
    output reg  [31:0]    seg_data,
    output reg            dropped
);

reg [4:0] count;
reg [3:0] head;
reg [3:0] tail;

// Free entries, counting the one read in this cycle
wire       pop = count != 5'd0;
wire [4:0] room = 5'd16 - count + {4'd0, pop};

// Place of each new segment among this cycle's segments
wire [2:0] prefix_1 = {2'd0, in_valid[0]};
wire [2:0] prefix_2 = prefix_1 + {2'd0, in_valid[1]};
wire [2:0] prefix_3 = prefix_2 + {2'd0, in_valid[2]};
wire [2:0] total = prefix_3 + {2'd0, in_valid[3]};
wire [2:0] taken = ({2'd0, total} <= room) ? total : room[2:0];

wire [3:0] accept;

assign accept[0] = in_valid[0] & (room != 5'd0);
assign accept[1] = in_valid[1] & ({2'd0, prefix_1} < room);
assign accept[2] = in_valid[2] & ({2'd0, prefix_2} < room);
assign accept[3] = in_valid[3] & ({2'd0, prefix_3} < room);

wire [1:0] column_0 = tail[1:0];
wire [1:0] column_1 = tail[1:0] + prefix_1[1:0];
wire [1:0] column_2 = tail[1:0] + prefix_2[1:0];
wire [1:0] column_3 = tail[1:0] + prefix_3[1:0];

// Column inputs
wire [4*32-1:0] column_word;

genvar column;
generate
    for (column = 0; column < 4; column = column + 1) begin : gen_column
        localparam [1:0] COLUMN = column;

        assign column_word[column*32 +: 32] = ({32{accept[0] & (column_0 == COLUMN)}} & in_word[31:0])
                                            | ({32{accept[1] & (column_1 == COLUMN)}} & in_word[63:32])
                                            | ({32{accept[2] & (column_2 == COLUMN)}} & in_word[95:64])
                                            | ({32{accept[3] & (column_3 == COLUMN)}} & in_word[127:96]);
    end
endgenerate

// Storage
wire [16*32-1:0] entries;

genvar index;
generate
    for (index = 0; index < 16; index = index + 1) begin : gen_entry
        localparam [3:0] INDEX = index;

        wire [3:0] offset = INDEX - tail;
        wire       entry_gclk;
        reg [31:0] value;

        whf_clock_gate u_gate (
            .clk(clk),
            .enable({1'b0, offset} < {2'd0, taken}),
            .scan_en(scan_en),
            .gclk(entry_gclk)
        );

        always @(posedge entry_gclk) begin
            value <= column_word[(index%4)*32 +: 32];
        end

        assign entries[index*32 +: 32] = value;
    end
endgenerate

// Pointers and flags
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        count <= 5'd0;
        head <= 4'd0;
        tail <= 4'd0;
        seg_valid <= 1'b0;
        dropped <= 1'b0;
    end else begin
        count <= count + {2'd0, taken} - {4'd0, pop};
        head <= head + {3'd0, pop};
        tail <= tail + {1'b0, taken};
        seg_valid <= pop;
        dropped <= total != taken;
    end
end

// Output register
wire out_gclk;

whf_clock_gate u_out_gate (
    .clk(clk),
    .enable(pop),
    .scan_en(scan_en),
    .gclk(out_gclk)
);

always @(posedge out_gclk) begin
    seg_data <= entries[head*32 +: 32];
end

endmodule
