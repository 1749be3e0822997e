Top: ECO on sign-off's extraction (T8)
======================================

T7d left two misses at the top (``runs/top_clock_tree.rst``): setup of
-0.004 ns on two clock-gate enables at ss, and clock slew of 199.8 ps
against 150 ps on 32 register clock pins at tt. This record covers the
cause common to both, the two ECO steps that close them, and the run that
decided their form.

The cause
---------

The first ECO (``flow/eco.tcl``) repairs against the flow's own
extraction, which uses the platform's rules file and no via resistance
(the platform's technology LEF gives the cut layers none). Sign-off
extracts each corner with the kit's OpenRCX rules (max at ss, nom at tt,
min at ff) and sets the cut resistances of the kit's technology LEF
(mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm a cut), as its
parasitics scripts show. On T7 the flow read +0.05 ns where sign-off read
-0.29 ns on the same enables; on T7d the first ECO's sizing reached
+0.30 ns on the flow's extraction and sign-off read -0.004 ns.

``flow/extract.tcl`` extracts the same way. On T7d's layout its tt
parasitics give, pin for pin, the slews and arrivals that sign-off's own
tt parasitics give for the 37 pins of the slow leaves (for example
199.788 ps and 3.001134 ns at ``u_bank_1/return_read_data[29]``), and a
session on its ss parasitics reads the worst setup slack as -0.00 ns, as
sign-off did (-0.004 ns).

Sign-off's clock items on T7d (tt_025C_1v80)::

    fail slew/func/tt_025C_1v80: 199.79 ps (at most 150),
         u_bank_1/return_read_data[29]$_DFF_P_/CLK; 32 of 7078 pins over

The 32 pins sit on four leaves of clock gates, each driven by a
``clkbuf_16`` whose registers lie up to 590 um away (``flow/clock_leaves.tcl``
at tt on the extraction above):

=================================================  =========  =====  =================
leaf net                                           worst ps   sinks  farthest sink (um)
=================================================  =========  =====  =================
``clknet_1_1__leaf_u_bank_1/read_gclk``            199.8      8      594
``clknet_1_1__leaf_u_readout/u_convert/stage_2``   186.5      11     419
``clknet_1_0__leaf_gate_clone_215_gclk``           165.7      9      308
``clknet_1_0__leaf_u_bank_0/capture1_gclk``        152.4      9      533
=================================================  =========  =====  =================

The setup miss is one path family: the crossbar's read pointer of input
buffer 0 or 1 through about 10 ns of arbitration logic to the enables of
``gate_clone_157`` and ``gate_clone_137`` (sign-off's ss setup report:
-0.0036 ns at ``gate_clone_157/GATE``, data arrival 15.499 ns, required
15.495 ns).

The fix
-------

A stage of its own after the first ECO (``make eco2-top``):

1. ``flow/extract.tcl`` at tt on the first ECO's layout, and
   ``flow/clock_leaves.tcl`` lists the leaves whose register clock pins
   pass 145 ps (``flow/whf_top/eco2.mk``).
2. ``flow/eco_clock.tcl`` splits each listed leaf's sinks into a group
   near the driver and a far group; a twin of the driver, on the same
   input net, takes the far group at its centre. Where no register stays
   near the driver, the driver moves to its sinks. Only the changed cells
   are legalised and only their nets routed again (``flow/eco_route.tcl``,
   shared with the first ECO).
3. ``flow/extract.tcl`` at ss and ff on that layout, then
   ``flow/eco2.tcl`` repairs setup by sizing (margin 0.10 ns) and hold
   (margin 0.03 ns) on those parasitics, and routes the changed nets.

The attempt that decided the form (T8a)
---------------------------------------

The first version did both steps in one session, listed leaves from
135 ps, and repaired timing on the parasitics of the layout before the
clock edits. It twinned 8 leaves and moved 3 drivers; its own estimate
after repair read +0.056 ns of setup. Sign-off (``--only timing``, own
``--out``) read the clock slew as passing but setup at -0.044 ns on one
endpoint and hold at +0.007 ns::

    fail setup/func/ss_100C_1v60: -0.044196 ns (at least 0),
         u_crossbar/gen_partition[0].u_input_buffer/read_ptr[0]$_DFFE_PN0P_/Q
         to gate_clone_157/GATE; 1 of 15368 endpoints miss

The report showed the launching register's clock 0.15 ns later than in
T7d (5.547 against 5.397 ns). One twin (``clknet_leaf_113_clk_regs``,
136 ps, under the limit) took its input from the trunk net of
``clkbuf_4_2_0_clk_regs``, so that net was routed again, and its new
route reached the leaf buffer ``clkbuf_leaf_115_clk_regs`` later: 0.859 ns
through the net and the leaf, against 0.522 ns in T7d. The session could not see it: the nets
that the edits changed had no parasitics until they were routed and
extracted again. Hence the threshold of 145 ps, which takes only the four
leaves over the limit (all behind clock gates, on small parent nets), and
the timing repair on a fresh extraction after the clock edits are routed.

Before and after
----------------

Sign-off figures, ``signoff run --only timing`` on the layouts in the
development build (own ``--out`` each, not recorded):

==============================  ==========  ==========  ==========
item                            T7d         T8a         T8
==============================  ==========  ==========  ==========
setup, func, ss (ns)            -0.004      -0.044      +0.071
endpoints under 0               2           1           0
hold, func, ff (ns)             +0.024      +0.007      +0.033
clock slew at tt (ps)           199.8       passes      143.9
register clock pins over        32          0           0
==============================  ==========  ==========  ==========

T8's worst clock slew (143.9 ps at
``u_readout/u_convert/cur_distance_1[7]``) is on a leaf that the ECO did
not touch. T8 changed 4 clock cells (3 twins, 1 moved driver) and then 18
cells in the timing step (15 resized, 3 hold buffers). The first ECO's
result is unchanged by the shared routing procedures: a rerun gave the
same DEF and SPEF.

The clean run
-------------

T8 is then one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit 7d9ed06, with ``build/`` a link to an empty folder, started at
01:52 and ended at 05:27 (3 h 35 min) on 8 threads (the flow's default). Every stage
ran from the sources. The partition's final layout and timing views and the top's routed
base, first-ECO and final layouts are equal to those of the development
build (netlists byte for byte, DEF and Liberty apart from their date
lines), so the
flow repeats exactly at a fixed thread count.

Its closing line was ``14 passed, 0 failed``. Per level and mode
(sign-off figures, ns; own checks as they print them):

==================================  ===============  ===============
item                                ``whf_hitfind``  ``whf_top``
==================================  ===============  ===============
verdict                             SIGNOFF PASS     SIGNOFF PASS
setup, func, ss                     +2.207           +0.071
hold, func, ff                      +0.093           +0.033
hold, func, ss                      +0.538           +0.298
setup, shift, ss                    +16.998          +14.298
recovery, shift, ss                 +17.42           +14.234
hold, shift, ff                     +0.093           +0.033
clock slew at tt (limit 150 ps)     90.2 ps          143.9 ps
port skew at ss (ns)                0.063 (0.3)      0.311 (0.5)
==================================  ===============  ===============

Own checks of the same run:

- flat timing across both levels: PASS; func ss setup +0.071, hold
  +0.298; func ff hold +0.033; shift ss setup +7.967; shift ff hold
  +0.033;
- bank paths: PASS, worst segment +1.262 ns (bank 3, hub to bank
  registers), least hold +0.298 ns (bank 6, into the SRAM);
- hand-off check: PASS, all 24 setup and hold figures of both levels
  equal sign-off's to 0.000 ps; pin table check and the routed bad
  inputs: PASS;
- reset X-check on the RTL and the final netlists: PASS (827 cycles);
  scan shift: PASS, 8 chains, 17,422 flops, 14,025 cycles; bank latency
  on the final netlists: PASS, 4 cycles on every bank; port skew and
  utilization: PASS; clock latency: the table in the plan and the
  README.

The release bars were then run on this build (``runs/release.rst``).

Not checked here: the tt extraction was compared with sign-off's only on
the 37 pins of the slow leaves and through the worst setup slack, not net
by net.
