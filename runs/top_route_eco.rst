Top to GDS, its timing ECO and its first sign-off run
=====================================================

The top was taken from synthesis to GDS with ``make final-top`` on the
partition's routed views (T5). Global routing had no overflow (0 on every
layer, 21.8% of the resources used) and detailed routing ended with 0
violations after five rounds of antenna repair, 52 minutes in all at 8
threads. The flow's final report gave -0.27 ns of setup slack (TNS
-1.07 ns) and, as its worst hold over both corners, -0.34 ns. Two nets
into ``u_hitfind_0`` still broke the antenna rule (ratio 4,250 against
2,956 on met3), since the router does not add a diode to a net twice.

The first whole ``signoff run`` could not run its power, IR and gate-level
checks: the partition clock buffers that ``flow/whf_top/post_cts.tcl``
adds had the same names as their output nets, and the sign-off's netlist
reader stopped on ``partition_clock_0``. The nets are now named
``partition_clock_N_out``, and the top was rebuilt from its clock tree. The
rebuilt top gave the same slack, overflow and antenna figures as before.

``flow/eco.tcl`` then repairs the routed database (T6). It reads the
flow's extraction for both corners, resizes cells on the failing setup
paths (rebuffering stopped with RSZ-0074, since the routed database no
longer matches its global routes), adds hold buffers, removes the wires of
every net on a changed cell, and routes them again. A net that still
breaks the antenna rule gets a ``buf_4`` beside the partition pin that it
reaches. In the flow's own report:

=====================  ==============  ==============
figure                 T5 (routed)     T6 (ECO)
=====================  ==============  ==============
setup WNS, ss          -0.27 ns        -0.07 ns
setup TNS, ss          -1.07 ns        -0.07 ns
cells changed          n/a             123 (34 resized, 38 new hold buffers), 2 antenna buffers
antenna nets           2               0
router violations      0               0
=====================  ==============  ==============

The sign-off run on T6 (``signoff run signoff/whf_top.toml``) is the first
whole run of the top. It passed 27 checks, among them
LVS, the kit's KLayout deck (42 minutes), antennas, routing, IR drop,
power, equivalence, gate-level simulation, mutants and coverage, and
failed four:

::

    FAIL  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.47439 ns (at least 0), ... read_ptr[0]$_DFFE_PN0P_/Q
            to u_crossbar/gen_partition[2].u_input_buffer/gen_entry[3].u_gate/u_gate/GATE;
            22 of 15151 endpoints miss, by 2.986 ns in all
    FAIL  clocks       8 of 10 items passed
            fail slew/func/tt_025C_1v80: 573.95 ps (at most 150), u_readout/u_convert/number_1[4]$_DFF_P_/CLK
    FAIL  electrical   7 of 19 items passed
    ERROR record       runs/signoff.csv has no row for whf_top

=======================  ===============  ===============  ===============
figure                   ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=======================  ===============  ===============  ===============
setup, func              -0.474 ns        +3.073 ns        +4.127 ns
hold, func               +0.291 ns        +0.115 ns        +0.039 ns
setup, shift             +14.266 ns       +19.145 ns       +21.227 ns
hold, shift              +0.291 ns        +0.115 ns        +0.039 ns
port skew, func          0.354 ns         0.187 ns         0.131 ns
=======================  ===============  ===============  ===============

The static IR drop is 0.31% on either rail (limit 2%), fed at the 142 and
144 met5 points where the chip grid meets the top, and the power on the
workload is 140.4 mW at the typical corner, with each partition counted
at its own 14.0 mW and the SRAMs at the 5 mW a bank of the limits (an
estimate). Flat timing (``make -f scripts/checks.mk flat-timing``) on the
sign-off netlists and parasitics of both levels gives the same -0.474 ns
in ``func`` at ss and +0.039 ns of hold at ff.

The setup miss is a clock-gating check. The tree builder drives every
clock gate from a branch near the root (about 2.75 ns at ss) and delays the
register branch by eight buffers to match the gated subtrees, so the
registers sit at about 5.5 ns. The enable path from a crossbar read pointer
through the bank arbitration to an input-buffer clock gate, about 9.4 ns of
logic, therefore loses 2.7 ns to skew. The flow reads -0.07 ns on that
path and ``signoff`` -0.47 ns, with its own extraction and the 5% derate
on the full 5.5 ns of clock insertion. The fixes in view are a register
on those enables in the RTL, or the clock gates placed deeper in the tree.

The clock slew miss (574 ps at tt against 150 ps) is on the leaf nets that
``post_cts.tcl`` also hangs an SRAM clock pin on: one of them reaches a
pin 380 um away. Each SRAM clock pin needs a clock buffer of its own at
the leaf's driver. The slew misses of up to 6 ns are on ``test_mode``:
the flow holds it at 0 by case analysis, so repair never buffered its net
to the four partitions, and the antenna diodes on it add to its load. The
capacitance misses are on SRAM ``dout0`` pins that drive long wires to the
hub (33.3 fF against 27.6 fF).

The project's own checks ran on the sign-off netlists and parasitics of
P4 and T6 (``make -f scripts/checks.mk checks``):

=================  =======  ====================================================
check              verdict  figure
=================  =======  ====================================================
flat-timing        FAIL     func ss setup -0.474 ns, TNS -3.185 ns; hold ff +0.039 ns
bank-paths         PASS     every bank's write and read paths met at ss
port-skew          PASS     both levels
utilization        PASS     49.9% partition, 45.9% top at the floorplan
xcheck             PASS     827 cycles on the RTL and on both final netlists
bank-latency       PASS     4 cycles on all eight banks, at most 17 cycles pins to ring
scan-shift         PASS     8 chains of 2,177 or 2,178 flops, 17,422 scan flops all on a chain
=================  =======  ====================================================

A second whole run with ``--record`` on the same database wrote the top's
figures to ``runs/signoff.csv`` (slack, clocks and electrical open, record
failing only on its pending row, now removed). The scan shift simulation
took 34 minutes in Icarus. Not run in this
record: the top's sign-off after the three fixes above, which is the next
run.
