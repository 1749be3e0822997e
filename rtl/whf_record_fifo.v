// Four-entry record FIFO of one wire; a push into a full FIFO is dropped
module whf_record_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [25:0] push_record,
    input  wire        pop,
    output wire        nonempty,
    output wire [25:0] head,
    output wire        dropped
);

reg  [1:0] write_ptr;
reg  [1:0] read_ptr;
reg  [2:0] fill;

// Full means four entries at the start of the cycle, whatever is popped
wire       full = fill[2];
wire       write = push & ~full;

assign dropped = push & full;
assign nonempty = (fill != 3'd0);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_ptr <= 2'd0;
        read_ptr <= 2'd0;
        fill <= 3'd0;
    end else begin
        if (write) begin
            write_ptr <= write_ptr + 2'd1;
        end
        if (pop) begin
            read_ptr <= read_ptr + 2'd1;
        end
        fill <= fill + {2'd0, write} - {2'd0, pop};
    end
end

// Storage, one clock gate per entry
wire [103:0] entries;

genvar e;
generate
    for (e = 0; e < 4; e = e + 1) begin : entry
        localparam [1:0] INDEX = e;
        wire       gclk;
        reg [25:0] stored;

        whf_clock_gate u_gate (
            .clk(clk),
            .enable(write && write_ptr == INDEX),
            .scan_en(scan_en),
            .gclk(gclk)
        );

        always @(posedge gclk) begin
            stored <= push_record;
        end

        assign entries[26*e +: 26] = stored;
    end
endgenerate

assign head = entries[26*read_ptr +: 26];

endmodule
