// Unit testbench of whf_sram_256x32 with the behavioural SRAM model
`timescale 1ns/1ps

module tb_sram;

reg         clk;
reg         enable0 = 1'b0;
reg         write0 = 1'b0;
reg  [7:0]  addr0 = 8'd0;
reg  [31:0] wdata0 = 32'd0;
reg         enable1 = 1'b0;
reg  [7:0]  addr1 = 8'd0;
wire [31:0] rdata0;
wire [31:0] rdata1;

whf_sram_256x32 dut (
    .clk(clk),
    .enable0(enable0),
    .write0(write0),
    .addr0(addr0),
    .wdata0(wdata0),
    .rdata0(rdata0),
    .enable1(enable1),
    .addr1(addr1),
    .rdata1(rdata1)
);

initial begin
    clk = 1'b0;
    forever #6.2375 clk = ~clk;
end

// Capture registers at the rising edge after a read
reg [31:0] capture0;
reg [31:0] capture1;

always @(posedge clk) begin
    capture0 <= rdata0;
    capture1 <= rdata1;
end

integer errors = 0;
integer checks = 0;
integer four_state = 0;

task step(input e0, input w0, input [7:0] a0, input [31:0] d0, input e1, input [7:0] a1);
    begin
        @(posedge clk);
        #0.5;
        enable0 = e0;
        write0 = w0;
        addr0 = a0;
        wdata0 = d0;
        enable1 = e1;
        addr1 = a1;
        #0.5;
    end
endtask

task expect_capture(input integer port, input [31:0] value);
    reg [31:0] seen;
    begin
        seen = (port == 0) ? capture0 : capture1;
        checks = checks + 1;
        if (seen !== value) begin
            errors = errors + 1;
            $display("ERROR port %0d captured %h, expected %h", port, seen, value);
        end
    end
endtask

initial begin
    if ($test$plusargs("four_state")) begin
        four_state = 1;
    end
    step(1'b1, 1'b1, 8'd5, 32'hcafe_0005, 1'b0, 8'd0);
    step(1'b1, 1'b1, 8'd6, 32'h1234_5678, 1'b0, 8'd0);
    step(1'b1, 1'b1, 8'd255, 32'hdead_beef, 1'b0, 8'd0);
    // both ports read, data captured two edges after the request
    step(1'b1, 1'b0, 8'd5, 32'd0, 1'b1, 8'd6);
    step(1'b1, 1'b0, 8'd255, 32'd0, 1'b1, 8'd5);
    // write on port 0 while port 1 reads another word
    step(1'b1, 1'b1, 8'd6, 32'h0bad_f00d, 1'b1, 8'd255);
    expect_capture(0, 32'hcafe_0005);
    expect_capture(1, 32'h1234_5678);
    step(1'b0, 1'b0, 8'd0, 32'd0, 1'b1, 8'd6);
    expect_capture(0, 32'hdead_beef);
    expect_capture(1, 32'hcafe_0005);
    // port 1 reads the word port 0 writes: unknown in four-state simulation
    step(1'b1, 1'b1, 8'd7, 32'h7777_7777, 1'b1, 8'd7);
    expect_capture(1, 32'hdead_beef);
    step(1'b1, 1'b0, 8'd7, 32'd0, 1'b1, 8'd7);
    expect_capture(1, 32'h0bad_f00d);
    step(1'b0, 1'b0, 8'd0, 32'd0, 1'b0, 8'd0);
    if (four_state != 0) begin
        expect_capture(1, 32'bx);
    end
    step(1'b0, 1'b0, 8'd0, 32'd0, 1'b0, 8'd0);
    expect_capture(0, 32'h7777_7777);
    expect_capture(1, 32'h7777_7777);
    // read data does not stay after the capture edge
    #1;
    if (four_state != 0) begin
        checks = checks + 1;
        if (rdata0 !== 32'bx) begin
            errors = errors + 1;
            $display("ERROR rdata0 still %h after the capture edge", rdata0);
        end
    end
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
        $display("RESULT PASS");
    end else begin
        $display("RESULT FAIL");
    end
    $finish;
end

endmodule
