// Four-entry input buffer of one partition stream.
// A record is stored with its time extended to 18 bits against tcount and
// with its global wire number, and leaves when its bank arbiter grants it.
// hit_ready is a registered credit: since the partition can still send two
// records after it falls, it stays high only while the stored records, the
// two that may be on their way and one more fit in the four entries.
module whf_input_buffer #(
    parameter WIRES = 8,
    parameter PARTITION = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [17:0] tcount,
    input  wire        hit_valid,
    input  wire [31:0] hit_data,
    output reg         hit_ready,
    input  wire        pop,
    output wire        head_valid,
    output wire [5:0]  head_wire,
    output wire [31:0] head_word
);

localparam [31:0] FIRST = PARTITION * WIRES;
localparam [5:0] FIRST_WIRE = FIRST[5:0];

// Time extension and global wire
wire [11:0] time_low = hit_data[24:13];
wire        time_wrapped = time_low > tcount[11:0];
wire [5:0]  time_high = tcount[17:12] - {5'd0, time_wrapped};
wire [5:0]  global_wire = FIRST_WIRE + hit_data[30:25];
wire [37:0] new_entry = {global_wire, hit_data[31], time_high, time_low, hit_data[12:0]};

// Pointers and count
reg [1:0] write_ptr;
reg [1:0] read_ptr;
reg [2:0] count;
reg       ready_last;

wire       push = hit_valid & ((count != 3'd4) | pop);
wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};
wire [3:0] committed = {1'b0, count_next} + {3'd0, hit_ready} + {3'd0, ready_last};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_ptr <= 2'd0;
        read_ptr <= 2'd0;
        count <= 3'd0;
        hit_ready <= 1'b0;
        ready_last <= 1'b0;
    end else begin
        if (push) begin
            write_ptr <= write_ptr + 2'd1;
        end
        if (pop) begin
            read_ptr <= read_ptr + 2'd1;
        end
        count <= count_next;
        hit_ready <= committed <= 4'd3;
        ready_last <= hit_ready;
    end
end

// Storage
wire [4*38-1:0] entries;

genvar index;
generate
    for (index = 0; index < 4; index = index + 1) begin : gen_entry
        wire       entry_gclk;
        reg [37:0] value;

        whf_clock_gate u_gate (
            .clk(clk),
            .enable(push & (write_ptr == index)),
            .scan_en(scan_en),
            .gclk(entry_gclk)
        );

        always @(posedge entry_gclk) begin
            value <= new_entry;
        end

        assign entries[index*38 +: 38] = value;
    end
endgenerate

// Head
wire [37:0] head = entries[read_ptr*38 +: 38];

assign head_valid = count != 3'd0;
assign head_wire = head[37:32];
assign head_word = head[31:0];

endmodule
