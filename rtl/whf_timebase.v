// Free-running time counter and bunch-counter marks
module whf_timebase (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bcr,
    output reg  [17:0] tcount,
    output reg  [17:0] mark_cur,
    output reg  [17:0] mark_prev,
    output reg         mark_aged,
    output reg  [11:0] time_now
);

// The pulse comes one cycle after the command was at the pins, so the
// mark is taken one count back.
wire [17:0] tcount_last = tcount - 18'd1;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        tcount <= 18'd0;
        time_now <= 12'hffe;
    end else begin
        tcount <= tcount + 18'd1;
        time_now <= tcount_last[11:0];
    end
end

// Marks. The gate is also open in reset: a simulator that starts with
// rst_n already low sees no reset edge, and the marks must still clear.
wire mark_gclk;

whf_clock_gate u_mark_gate (
    .clk(clk),
    .enable(bcr | ~rst_n),
    .scan_en(scan_en),
    .gclk(mark_gclk)
);

always @(posedge mark_gclk or negedge rst_n) begin
    if (!rst_n) begin
        mark_cur <= 18'd0;
        mark_prev <= 18'd0;
    end else begin
        mark_prev <= mark_cur;
        mark_cur <= tcount_last;
    end
end

// The current mark is 2^16 cycles old or more. An 18-bit difference from
// the mark folds after 2^17 cycles, so every time in use (no older than a
// few thousand cycles) is after an aged mark, whatever the fold says.
wire [17:0] mark_age = tcount - mark_cur;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        mark_aged <= 1'b0;
    end else if (bcr) begin
        mark_aged <= 1'b0;
    end else if (mark_age[17:16] != 2'b00) begin
        mark_aged <= 1'b1;
    end
end

endmodule
