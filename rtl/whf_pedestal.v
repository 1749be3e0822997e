// Pedestal tracker of one wire.
// The pedestal P (16 bits, 6 fractional) moves by floor(X/2^k) - floor(P/2^k)
// for each sample X = 64x, unless the sample is above threshold and fewer than
// 32 updates of the current run above threshold have been frozen. The update
// is a single-cycle loop: one carry-save row into one carry-propagate adder.
module whf_pedestal (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [9:0]  sample,
    input  wire [15:0] sample_shifted,
    input  wire [7:0]  shift_onehot,
    input  wire        above,
    output wire [9:0]  baseline
);

integer i;

// Freeze limit
reg  [5:0] frozen_count;
wire       freeze = above & ~frozen_count[5];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        frozen_count <= 6'd0;
    end else if (!above) begin
        frozen_count <= 6'd0;
    end else if (freeze) begin
        frozen_count <= frozen_count + 6'd1;
    end
end

reg [15:0] pedestal;

// Pedestal shifted by the k of this update
reg [15:0] pedestal_shifted;

always @(*) begin
    pedestal_shifted = 16'd0;
    for (i = 0; i < 8; i = i + 1) begin
        pedestal_shifted = pedestal_shifted | ({16{shift_onehot[i]}} & (pedestal >> i));
    end
end

// P + floor(X/2^k) + ~floor(P/2^k) + 1, carry-in in the free LSB of the carry row
wire [15:0] inverted_shifted = ~pedestal_shifted;
wire [15:0] save_sum = pedestal ^ sample_shifted ^ inverted_shifted;
wire [14:0] save_majority = (pedestal[14:0] & sample_shifted[14:0])
                          | (pedestal[14:0] & inverted_shifted[14:0])
                          | (sample_shifted[14:0] & inverted_shifted[14:0]);
wire [15:0] save_carry = {save_majority, 1'b1};

// Carry-propagate adder, written out as a Kogge-Stone prefix tree because
// Yosys maps a plain '+' to a ripple chain, which leaves this loop without
// slack at the slow corner once the k fanout is buffered.
wire [15:0] half_sum = save_sum ^ save_carry;
reg  [15:0] group_generate;
reg  [15:0] group_propagate;
integer span;
integer b;

always @(*) begin
    group_generate = save_sum & save_carry;
    group_propagate = half_sum;
    for (span = 1; span < 16; span = span * 2) begin
        for (b = 15; b >= span; b = b - 1) begin
            group_generate[b] = group_generate[b] | (group_propagate[b] & group_generate[b - span]);
            group_propagate[b] = group_propagate[b] & group_propagate[b - span];
        end
    end
end

wire [15:0] updated = half_sum ^ {group_generate[14:0], 1'b0};

// Reset load, freeze and update
wire [15:0] pedestal_next = !rst_n ? {sample, 6'd0} : (freeze ? pedestal : updated);

always @(posedge clk) begin
    pedestal <= pedestal_next;
end

assign baseline = pedestal[15:6];

endmodule
