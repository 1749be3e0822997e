// Record source in place of whf_hitfind for the top unit test.
// The testbench queues records with push(); they leave in order, one per
// cycle, with the partition's ready latency of 2 (registered ready and
// registered output).
module whf_hitfind #(
    parameter WIRES = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_mode,
    input  wire                  scan_en,
    input  wire [1:0]            scan_in,
    output wire [1:0]            scan_out,
    input  wire [10*WIRES-1:0]   sample_in,
    input  wire [11:0]           time_now,
    input  wire                  cfg_valid,
    input  wire [4:0]            cfg_addr,
    input  wire [11:0]           cfg_data,
    output reg                   hit_valid,
    output reg  [31:0]           hit_data,
    input  wire                  hit_ready,
    output wire                  hit_dropped
);

reg [31:0] queue [0:4095];
integer    pushed = 0;
integer    sent = 0;
reg        ready_q;

task push;
    input [31:0] record;
    begin
        queue[pushed % 4096] = record;
        pushed = pushed + 1;
    end
endtask

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ready_q <= 1'b0;
        hit_valid <= 1'b0;
    end else begin
        ready_q <= hit_ready;
        if (ready_q && sent < pushed) begin
            hit_valid <= 1'b1;
            hit_data <= queue[sent % 4096];
            sent = sent + 1;
        end else begin
            hit_valid <= 1'b0;
        end
    end
end

assign scan_out = 2'b00;
assign hit_dropped = 1'b0;

endmodule
