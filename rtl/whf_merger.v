// Round-robin merger of the record FIFOs and the partition output register.
// Each cycle in which the registered hit_ready is high, the first non-empty
// FIFO after the wire served last (in wire order) is popped, and its record
// goes out with the wire number in the next cycle. After reset wire 0 is
// served first.
module whf_merger #(
    parameter WIRES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 ready,
    input  wire [WIRES-1:0]     nonempty,
    input  wire [26*WIRES-1:0]  heads,
    output reg  [WIRES-1:0]     grant,
    output reg                  hit_valid,
    output reg  [31:0]          hit_data
);

localparam integer LAST_WIRE = WIRES - 1;

integer i;

reg  [3:0]       last_served;
wire [WIRES-1:0] request = nonempty & {WIRES{ready}};
wire             any_request = |request;

// Requests after the wire served last take precedence
reg  [WIRES-1:0] after_last;

always @(*) begin
    for (i = 0; i < WIRES; i = i + 1) begin
        after_last[i] = (i > last_served);
    end
end

wire [WIRES-1:0] upper = request & after_last;
wire [WIRES-1:0] candidates = (|upper) ? upper : request;

// Lowest candidate wins
reg lower_found;

always @(*) begin
    lower_found = 1'b0;
    for (i = 0; i < WIRES; i = i + 1) begin
        grant[i] = candidates[i] & ~lower_found;
        lower_found = lower_found | candidates[i];
    end
end

// One-hot select of the record and its wire number
reg [3:0]  grant_wire;
reg [25:0] grant_record;

always @(*) begin
    grant_wire = 4'd0;
    grant_record = 26'd0;
    for (i = 0; i < WIRES; i = i + 1) begin
        grant_wire = grant_wire | ({4{grant[i]}} & i[3:0]);
        grant_record = grant_record | ({26{grant[i]}} & heads[26*i +: 26]);
    end
end

// Output register
wire output_gclk;

whf_clock_gate u_output_gate (
    .clk(clk),
    .enable(any_request | ~rst_n),
    .scan_en(scan_en),
    .gclk(output_gclk)
);

always @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
        hit_data <= 32'd0;
    end else begin
        hit_data <= {grant_record[25], 2'b00, grant_wire, grant_record[24:0]};
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        hit_valid <= 1'b0;
        last_served <= LAST_WIRE[3:0];
    end else begin
        hit_valid <= any_request;
        if (any_request) begin
            last_served <= grant_wire;
        end
    end
end

endmodule
