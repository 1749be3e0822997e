// Scan shift through the eight chains of a whf_top netlist. Zeros flush every
// chain, then a marker and 0011 repeated follow. The marker gives each chain's
// length at its partition's scan_out and at the top's, and the pattern must
// come out exactly that many cycles after it went in.
`timescale 1ns/1ps

module whf_scan_tb;

localparam real PERIOD_NS = 50.0;
localparam integer CHAINS = 8;
localparam integer MAX_CYCLES = 1 << 16;

reg clk = 1'b0;
reg [7:0] scan_in = 8'd0;
wire [7:0] scan_out;
wire seg_valid;
wire [31:0] seg_data;
wire ro_valid;
wire [31:0] ro_data;

whf_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample_data(320'd0),
    .fcmd_valid(1'b0),
    .fcmd_data(16'd0),
    .l1a_valid(1'b0),
    .l1a_time(12'd0),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_ready(1'b0)
);

wire [7:0] partition_out = {dut.u_hitfind_3.scan_out, dut.u_hitfind_2.scan_out,
                            dut.u_hitfind_1.scan_out, dut.u_hitfind_0.scan_out};

always #(PERIOD_NS / 2.0) clk = ~clk;

// Limits and expected flop counts from tests/scan/run.sh
integer longest;
integer top_flops;
integer partition_flops;

// Input stream: zeros up to the marker, then 0011 repeated
integer marker_cycle;

function automatic stream(input integer cycle);
    begin
        if (cycle < marker_cycle)
            stream = 1'b0;
        else if (cycle == marker_cycle)
            stream = 1'b1;
        else
            stream = ((cycle - marker_cycle - 1) % 4) >= 2;
    end
endfunction

integer length [0:CHAINS-1];
integer partition_length [0:CHAINS-1];
integer checked [0:CHAINS-1];
integer mismatches [0:CHAINS-1];
integer done [0:CHAINS-1];
integer errors = 0;
integer cycle = 0;
integer k;
integer p;
integer total;
integer finished;

task automatic chain_error(input integer chain, input string what);
    begin
        errors = errors + 1;
        $display("SCAN ERROR chain %0d: %0s", chain, what);
    end
endtask

initial begin
    if (!$value$plusargs("longest=%d", longest))
        longest = 20000;
    if (!$value$plusargs("top_flops=%d", top_flops))
        top_flops = -1;
    if (!$value$plusargs("partition_flops=%d", partition_flops))
        partition_flops = -1;
    marker_cycle = longest + 1;
    for (k = 0; k < CHAINS; k = k + 1) begin
        length[k] = -1;
        partition_length[k] = -1;
        checked[k] = 0;
        mismatches[k] = 0;
        done[k] = 0;
    end

    // Bit n is applied in the low phase before rising edge n + 1 and comes
    // out after the edge that ends cycle n + L, read at the falling edge.
    scan_in = {CHAINS{stream(0)}};
    finished = 0;
    while (!finished && cycle < MAX_CYCLES) begin
        @(posedge clk);
        cycle = cycle + 1;
        @(negedge clk);
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (!done[k]) begin
                if (cycle == marker_cycle && scan_out[k] !== 1'b0)
                    chain_error(k, $sformatf("scan_out is %b after %0d cycles of zeros", scan_out[k], longest));
                if (cycle > marker_cycle && partition_length[k] < 0 && partition_out[k] === 1'b1)
                    partition_length[k] = cycle - marker_cycle;
                if (cycle > marker_cycle && length[k] < 0) begin
                    if (scan_out[k] === 1'b1)
                        length[k] = cycle - marker_cycle;
                    else if (scan_out[k] !== 1'b0)
                        chain_error(k, $sformatf("scan_out is %b before the marker", scan_out[k]));
                end
                if (length[k] > 0) begin
                    checked[k] = checked[k] + 1;
                    if (scan_out[k] !== stream(cycle - length[k])) begin
                        mismatches[k] = mismatches[k] + 1;
                        if (mismatches[k] <= 3)
                            chain_error(k, $sformatf("bit %0d after the marker is %b, shifted in as %b",
                                cycle - marker_cycle - length[k], scan_out[k], stream(cycle - length[k])));
                    end
                    if (checked[k] > length[k] + 8)
                        done[k] = 1;
                end else if (cycle > marker_cycle + longest) begin
                    chain_error(k, $sformatf("no marker at scan_out within %0d cycles", longest));
                    done[k] = 1;
                end
            end
        end
        scan_in = {CHAINS{stream(cycle)}};
        finished = 1;
        for (k = 0; k < CHAINS; k = k + 1)
            if (!done[k])
                finished = 0;
    end

    // Chain structure: top chain k runs through chain k mod 2 of partition k / 2
    $display("chain  partition  partition flops  top flops  length  bits checked");
    total = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
        $display("%5d  %9s  %15d  %9d  %6d  %12d", k, $sformatf("%0d.%0d", k / 2, k % 2), partition_length[k],
            length[k] < 0 || partition_length[k] < 0 ? -1 : length[k] - partition_length[k], length[k], checked[k]);
        if (length[k] > 0) begin
            if (partition_length[k] < 1)
                chain_error(k, $sformatf("the marker never reached u_hitfind_%0d scan_out[%0d]", k / 2, k % 2));
            else if (partition_length[k] >= length[k])
                chain_error(k, "no top flop follows the partition");
            total = total + length[k];
        end
    end
    if (top_flops >= 0 && partition_flops >= 0) begin
        $display("scan flops on chains: %0d, in the netlist: %0d (top %0d, 4 x %0d in the partitions)",
            total, top_flops + 4 * partition_flops, top_flops, partition_flops);
        if (total != top_flops + 4 * partition_flops) begin
            errors = errors + 1;
            $display("SCAN ERROR: %0d scan flops are on no chain", top_flops + 4 * partition_flops - total);
        end
        for (p = 0; p < 4; p = p + 1) begin
            if (partition_length[2 * p] < 0 || partition_length[2 * p + 1] < 0) begin
                errors = errors + 1;
                $display("SCAN ERROR: the chains of u_hitfind_%0d were not traced", p);
            end else if (partition_length[2 * p] + partition_length[2 * p + 1] != partition_flops) begin
                errors = errors + 1;
                $display("SCAN ERROR: the chains of u_hitfind_%0d hold %0d of its %0d scan flops", p,
                    partition_length[2 * p] + partition_length[2 * p + 1], partition_flops);
            end
        end
    end
    $display("scan: %0d cycles at %.0f ns", cycle, PERIOD_NS);
    if (errors == 0)
        $display("SCAN PASS");
    else
        $display("SCAN FAIL (%0d errors)", errors);
    $finish;
end

endmodule
