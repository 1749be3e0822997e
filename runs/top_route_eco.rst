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
whole run of the top. TOP_SIGNOFF_SUMMARY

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

Not run in this record: the top's sign-off after these three fixes, which
is the next run.
