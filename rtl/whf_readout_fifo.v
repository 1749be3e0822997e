// Sixteen-word readout FIFO and the ro_data output register.
// The writer never pushes into a full FIFO (it holds a credit for every
// word in flight). ro_ready comes straight from the pin and only drives the
// output register's clock gate and the pop, so a word is taken in every
// cycle where ro_valid and ro_ready are both high.
module whf_readout_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [31:0] push_word,
    input  wire        ro_ready,
    output reg         ro_valid,
    output reg  [31:0] ro_data,
    output wire        pop
);

localparam DEPTH = 16;

reg  [4:0] write_ptr;
reg  [4:0] read_ptr;

wire empty = (write_ptr == read_ptr);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_ptr <= 5'd0;
    end else if (push) begin
        write_ptr <= write_ptr + 5'd1;
    end
end

// Storage, one clock gate per entry
wire [DEPTH*32-1:0] entries;

genvar e;
generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
        localparam [3:0] INDEX = e;
        wire             gclk;
        reg [31:0]       stored;

        whf_clock_gate u_gate (
            .clk(clk),
            .enable(push & (write_ptr[3:0] == INDEX)),
            .scan_en(scan_en),
            .gclk(gclk)
        );

        always @(posedge gclk) begin
            stored <= push_word;
        end

        assign entries[e*32 +: 32] = stored;
    end
endgenerate

wire [31:0] head = entries[read_ptr[3:0]*32 +: 32];

// Output register, loaded when it is empty or its word is taken
wire load = ro_ready | ~ro_valid;
wire out_gclk;

assign pop = load & ~empty;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_ptr <= 5'd0;
        ro_valid <= 1'b0;
    end else begin
        if (pop) begin
            read_ptr <= read_ptr + 5'd1;
        end
        if (load) begin
            ro_valid <= ~empty;
        end
    end
end

// Open in reset too, so that ro_data clears in a simulation that starts
// with rst_n already low
whf_clock_gate u_out_gate (
    .clk(clk),
    .enable(pop | ~rst_n),
    .scan_en(scan_en),
    .gclk(out_gclk)
);

always @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
        ro_data <= 32'd0;
    end else begin
        ro_data <= head;
    end
end

endmodule
