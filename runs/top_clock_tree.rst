Top clock tree to a latency budget (T7)
=======================================

The first routed top (T6) missed setup by 0.474 ns on 22 clock-gate
enables after its ECO. Sign-off's path showed the cause: the enable was
launched from a register clocked at 5.3 ns and captured by a gate clocked
at 2.75 ns. ``make clock-latency`` on T6's sign-off parasitics gave the
picture by sink group (ss_100C_1v60, ns, latest rising arrival without
derates):

::

    group                pins      min     mean      max     skew
    partition_pins          4    2.924    3.049    3.247    0.324
    partition_flops         4    4.665    4.896    5.200    0.535
    ungated_registers     762    4.817    5.032    5.356    0.539
    gated_registers      6316    3.907    4.986    5.959    2.053
    clock_gates           191    2.058    4.192    5.173    3.115
    sram_pins              16    4.954    5.098    5.296    0.342

The tree builder treats a clock gate like a macro with insertion delay. It
builds a tree of its own for the gates, clustered by default in groups of
four up to 1,474 um across, and then delays the registers' tree (eight
``clkbuf_16``, 2 ns) to the mean of the gated registers. With 250 registers
behind some gates (the segment builder's ``s``, ``q`` and ``f`` gates) the
tree behind a gate was up to 1.8 ns deep, against 0.5 ns behind a gate of
eight registers, so the gates' own arrivals had to spread by more than a
nanosecond and the early ones lost that much of their enable paths.

What was tried, each judged after the tree on the T6 placement with
estimated parasitics (ns at ss, with the constraints' 5% late derate):

========================================  ==========  ===========  ============  ================
change                                    gates       gated regs.  ungated regs  verdict
========================================  ==========  ===========  ============  ================
T6 (stock gate tree)                      2.2 to 5.4  4.1 to 6.3   5.1 to 5.6    setup -0.474
gate tree in clusters of 10 within 150    2.2 to 5.7  4.1 to 6.8   5.3 to 5.7    no better
one tree, gates moved up their branch     3.4 to 4.6  +0.1 to      3.3           dropped: the
(``-no_insertion_delay``)                             +2.7 late                  stubs loaded the
                                                                                 trunk nets
clones of at most 24 registers, gate      3.2 to 4.7  4.0 to 5.5   5.1 to 5.5    kept
tree in clusters of 10 within 150
as above, maximum fanout 8 in the tree    n/r         n/r          mean 5.08     no better
as above, delay buffers beside early      3.9 to 4.9  5.0 to 5.7   5.0 to 5.5    kept (T7)
gates
========================================  ==========  ===========  ============  ================

Moving gates up their own branch was the direct way to clock a gate at the
latency its registers need, but every moved gate hung a stub on a trunk net
two to five levels up, and with forty gates on one net its arrival moved
by more than a nanosecond. Cloning attacks the depth behind the gate
instead: 119 gates with more than 24 registers became 336, each at the
centre of its registers, and the tree behind every gate is one level deep.
The gate tree is balanced at the gates, not at their registers, so T7 adds
``clkbuf_16`` delay buffers beside each gate whose registers would come
early, until their mean reaches the ungated registers' mean (375 gates,
678 buffers). The clones share their gate's enable net, which drove ten
gates at 2.8 ns of slew until ``repair_design`` ran after the tree.

Two other fixes went into the same run. Each SRAM clock pin has its own
``clkbuf_16`` beside it, fed one level above the leaf of the nearest
ungated registers (T6 hung the pins on register leaf nets up to 380 um
away, 574 ps of slew at tt on 131 register pins). The partitions' pins
have their own H-tree from the clock port with repeaters up to 1,000 um
apart, which reaches them at 3.38 ns at ss after the tree (estimated
parasitics, with the derate; 3.16 to 3.21 ns on T7b's sign-off parasitics
without it); with 500 um it took 3.70 ns, since each ``clkbuf_16`` stage
costs about 0.4 ns at ss whatever its wire.

In the first T7 attempt the delay buffers were not there yet, and the
post-route repair stalled at -1.07 ns on a crossbar clone whose gate was
clocked at 3.26 ns against its launch register at 5.36 ns; that run was
stopped at global routing. The next one stopped in antenna repair with
GRT-0183 (heap underflow) on a gated clock net; the tree's non-default
rules are now taken off before the repair, as for the same fault seen
before on this kit.

The routed top and its sign-off
-------------------------------

T7 routed with no overflow, 0 router violations and one antenna net left
after the router's repair; the ECO's antenna step cleared it and sign-off
found no antenna violation. The flow's own final report read -0.25 ns
before the ECO and +0.05 ns after it, but sign-off's slow-corner
extraction read -0.292 ns on the same enables:

::

    fail setup/func/ss_100C_1v60: -0.29244 ns (at least 0),
      u_crossbar/gen_partition[0].u_input_buffer/read_ptr[0]$_DFFE_PN0P_/Q
      to gate_clone_137/GATE; 22 of 15368 endpoints miss, by 2.467 ns in all

The ECO reads the flow's single extraction for both corners, so its
margin of 0.05 ns did not cover the 0.34 ns between the two. With a setup
margin of 0.40 ns the ECO resized 92 cells and left three endpoints at
+0.30 ns on its own estimate (T7b), which sign-off read as one endpoint at
-0.008 ns. The worst enable still runs from a crossbar read pointer to a
clone of an input buffer's gate through nine repeaters, 3.4 ns of wire,
since each clone stands with its registers and its enable has to reach it.

=================================  ===============  ===============  ===============
figure (sign-off)                  T6               T7               T7b
=================================  ===============  ===============  ===============
setup, func, ss                    -0.474 ns, 22    -0.292 ns, 22    -0.008 ns, 1
setup TNS                          -2.986 ns        -2.467 ns        -0.008 ns
hold, func, ff                     +0.039 ns        +0.024 ns        +0.024 ns
clock slew at tt (limit 150 ps)    574 ps, 131      199.8 ps, 32     199.8 ps, 32
data slew at ss (limit 1.0 ns)     6.01 ns, 100     2.02 ns, 26      2.02 ns, 26
SRAM dout0 load (limit 27.6 fF)    33.3 fF, 10      passes           passes
port skew (limit 0.5 ns)           0.354 ns         0.314 ns         0.311 ns
mean clock arrival, ss             4.99 ns          5.04 ns          5.05 ns
clock power at tt                  12.4 mW          24.7 mW          24.7 mW
total power at tt                  140.4 mW         152.8 mW         152.8 mW
DRC, LVS, antennas                 clean            clean            clean
=================================  ===============  ===============  ===============

Counts after the slack and slew figures are endpoints or pins over the
limit. The ``test_mode`` net, which caused T6's data slew, now reaches its
100 loads through buffers; T7's data slew comes from another cause, the
crossbar input buffers' ``xor2_1`` and ``xnor2_1`` cells that drive four
flops each across a long wire (``value[36]``, ``value[37]``). The flow's
final report lists them at 1.96 ns, yet the ECO's ``repair_design`` saw
none of them on its estimates. The clock slew that remains is on leaves
whose driver, a clock gate or a leaf buffer, reaches registers across the
hub (``u_bank_1/return_read_data``, ``u_readout/u_convert``,
``u_readout/u_scan/result_word``). The clock power doubled with the 217
clones and the 678 delay buffers, 12 mW more at tt.

A third ECO (T7c) buffered the slow drivers found on the extracted
parasitics before the repair (5 ``buf_8``), clocked one buffer later the
three gates whose enables sizing could not bring to the margin, and
twinned the drivers of the five slowest clock leaves. Its flow report read
+0.17 ns with no slew violation. Sign-off of T7c (``--out`` of its own, not
recorded) passed the data slew but read setup at -0.120 ns on 7 endpoints
(TNS -0.422 ns, the enable of ``gate_clone_149``) and clock slew at
199.8 ps on 26 pins, since the worst leaf (``u_bank_1/return_read_data``)
was not among the twinned ones at the flow's estimate. T7c is therefore
not in the flow; its buffering of slow drivers is the fix for the data
slew, and the enables need a margin taken from sign-off's own parasitics
rather than from the flow's.

A fourth ECO (T7d) kept T7b's steps and added only T7c's buffering of slow
drivers (5 ``buf_8``). Sign-off read the data slew as passing, setup at
-0.004 ns on 2 endpoints (TNS -0.005 ns, the enable of ``gate_clone_157``)
and the clock slew unchanged at 199.8 ps on 32 pins, and flat timing
agreed (-0.004 ns). Hold at ff stays +0.024 ns, DRC, LVS and antennas
are clean, IR drop 0.33%, power 152.8 mW. The run's verdict was SIGNOFF
FAIL only on the pending row of the data slew, which it passed; the row is
removed. T7d is the flow's ECO now, and its two remaining misses stand in
signoff/pending. The scan shift, the reset check, bank paths, bank
latency, port skew and the hand-off check ran again on T7d.

``make clock-latency`` on T7b's sign-off parasitics (ss_100C_1v60, ns,
latest rising arrival without derates):

::

    group                pins      min     mean      max     skew
    partition_pins          4    3.162    3.184    3.207    0.045
    partition_flops         4    4.904    5.031    5.160    0.257
    ungated_registers     762    4.782    4.992    5.356    0.574
    gated_registers      6316    4.722    5.052    5.557    0.836
    clock_gates           408    3.793    4.196    4.765    0.972
    sram_pins              16    4.739    5.040    5.311    0.572

The gated registers' spread fell from 2.05 to 0.84 ns and the gates now
sit 0.85 ns ahead of their registers on average, against 0.79 ns with a
spread of 3.1 ns in T6. The means of all four register-like groups lie
within 0.06 ns of each other.

Not checked here: the ECO's effect at ff was read only through sign-off's
hold figure.
