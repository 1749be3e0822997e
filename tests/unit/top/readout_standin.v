// Read-port driver in place of whf_readout for the top unit test.
// It issues the reads queued with push(), raises rd_urgent after a request
// has waited 8 cycles, and checks that every granted read returns exactly 4
// cycles after its grant with the expected word.
module whf_readout #(
    parameter WIRES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        l1a_valid,
    input  wire [11:0] l1a_time,
    input  wire        ecr,
    input  wire [17:0] tcount,
    input  wire [17:0] mark_cur,
    input  wire [17:0] mark_prev,
    input  wire [11:0] ro_offset,
    input  wire [11:0] ro_width,
    input  wire [11:0] ro_limit,
    input  wire        hit_dropped_any,
    input  wire        seg_dropped,
    input  wire        discard,
    input  wire [4*WIRES*$clog2(256/(WIRES/2))-1:0]   ring_wptr,
    input  wire [4*WIRES*$clog2(256/(WIRES/2)+1)-1:0] ring_fill,
    input  wire [4*WIRES-1:0] ring_write,
    output reg         rd_valid,
    output reg  [2:0]  rd_bank,
    output reg  [7:0]  rd_addr,
    output wire        rd_urgent,
    input  wire        rd_grant,
    input  wire        rd_rvalid,
    input  wire [31:0] rd_rdata,
    output wire        ro_valid,
    output wire [31:0] ro_data,
    input  wire        ro_ready
);

reg [2:0]  request_bank [0:4095];
reg [7:0]  request_addr [0:4095];
reg [31:0] request_word [0:4095];
integer    pushed = 0;
integer    issued = 0;
integer    returned = 0;
integer    errors = 0;
integer    urgent_grants = 0;
integer    longest_wait = 0;
integer    cycle = 0;
integer    due [0:4095];
reg [31:0] expected [0:4095];
reg [3:0]  wait_count;
reg [31:0] word_q;

task push;
    input [2:0]  bank;
    input [7:0]  addr;
    input [31:0] word;
    begin
        request_bank[pushed % 4096] = bank;
        request_addr[pushed % 4096] = addr;
        request_word[pushed % 4096] = word;
        pushed = pushed + 1;
    end
endtask

assign rd_urgent = rd_valid & (wait_count == 4'd8);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        rd_valid <= 1'b0;
        wait_count <= 4'd0;
    end else begin
        if (rd_valid && rd_grant) begin
            due[issued % 4096] = cycle + 4;
            expected[issued % 4096] = word_q;
            issued = issued + 1;
            if (rd_urgent) begin
                urgent_grants = urgent_grants + 1;
            end
            if (wait_count > longest_wait) begin
                longest_wait = wait_count;
            end
        end
        if (!rd_valid || rd_grant) begin
            if (issued < pushed) begin
                rd_valid <= 1'b1;
                rd_bank <= request_bank[issued % 4096];
                rd_addr <= request_addr[issued % 4096];
                word_q <= request_word[issued % 4096];
                wait_count <= 4'd0;
            end else begin
                rd_valid <= 1'b0;
            end
        end else if (wait_count != 4'd8) begin
            wait_count <= wait_count + 4'd1;
        end
        cycle = cycle + 1;
    end
end

// Returns, checked in the cycle they arrive
always @(negedge clk) begin
    if (rst_n) begin
        if (returned < issued && due[returned % 4096] == cycle) begin
            if (!rd_rvalid) begin
                $display("ERROR readout: read %0d missing in cycle %0d", returned, cycle);
                errors = errors + 1;
            end else if (rd_rdata !== expected[returned % 4096]) begin
                $display("ERROR readout: read %0d returned %h, expected %h", returned, rd_rdata, expected[returned % 4096]);
                errors = errors + 1;
            end
            returned = returned + 1;
        end else if (rd_rvalid) begin
            $display("ERROR readout: unexpected return in cycle %0d", cycle);
            errors = errors + 1;
        end
    end
end

assign ro_valid = 1'b0;
assign ro_data = 32'd0;

endmodule
