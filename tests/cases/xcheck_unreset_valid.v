// Bad input for tests/xcheck: a whf_top stand-in whose seg_valid register has
// no reset, so it stays unknown after reset
module whf_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire [319:0] sample_data,
    input  wire         fcmd_valid,
    input  wire [15:0]  fcmd_data,
    input  wire         l1a_valid,
    input  wire [11:0]  l1a_time,
    output reg          seg_valid,
    output wire [31:0]  seg_data,
    output reg          ro_valid,
    output wire [31:0]  ro_data,
    input  wire         ro_ready
);

reg [7:0] ro_count;

always @(posedge clk)
    seg_valid <= seg_valid | fcmd_valid;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ro_valid <= 1'b0;
        ro_count <= 8'd0;
    end else begin
        ro_valid <= l1a_valid | (ro_count == 8'd100);
        ro_count <= ro_count + 8'd1;
    end
end

assign scan_out = 8'd0;
assign seg_data = 32'd0;
assign ro_data = 32'd0;

endmodule
