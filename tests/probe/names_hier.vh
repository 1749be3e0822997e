// Probe points of the RTL, and of a netlist that keeps the module hierarchy:
// module ports keep their names through synthesis

localparam integer EVENT_DELAY = 0;

assign issue_seen = dut.u_builder.lookup_issue;
assign left_request_seen = dut.u_builder.lookup_request_left_valid;
assign right_request_seen = dut.u_builder.lookup_request_right_valid;
assign time_seen = dut.u_timebase.tcount;

`define PROBE_BANK(N) \
    assign read_issue_seen[N] = dut.u_bank_``N.read_valid & dut.u_bank_``N.read_grant; \
    assign left_return[N] = dut.u_bank_``N.return_left_valid; \
    assign right_return[N] = dut.u_bank_``N.return_right_valid; \
    assign read_return[N] = dut.u_bank_``N.return_read_valid; \
    assign write_seen[N] = dut.u_bank_``N.write_valid; \
    assign write_time_seen[18*N +: 18] = dut.u_bank_``N.write_data[30:13];

`PROBE_BANK(0)
`PROBE_BANK(1)
`PROBE_BANK(2)
`PROBE_BANK(3)
`PROBE_BANK(4)
`PROBE_BANK(5)
`PROBE_BANK(6)
`PROBE_BANK(7)
