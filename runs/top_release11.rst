Release 1.1: the repaired top laid out afresh (N1 to N5)
========================================================

Release 1.1 holds the record limit and four repairs of the top's own RTL:
each queue entry keeps the rings' write pointers of the cycle in which it
became ready, so that an event's scan no longer reads what was written
while it waited; the queue and the scan keep ready and the window start's
2^15 age as flags; the time base flags a mark 2^16 cycles old; and the
partitions take ``WIRES`` from the top. The start points cost 1,728 flops,
so the top was laid out again from synthesis, on release 1.0's outline,
partition views and flow. The partition's layout is P4's, unchanged.

Synthesis
---------

The top's own logic came to 36,614 cells (release 1.0: 30,427), 47.0% of
the fixed core at the floorplan against the planned 46%. The size check's
bar is 39,000. The accept queue alone is about 7,000 placed instances.

N1: the first layout
--------------------

N1 (flow of commit 79934e0, 8 threads) was stopped in detailed routing.
After the clock tree its setup slack at ss was -1.279 ns, and after global
routing -1.569 ns (TNS -69.9 ns, 12 endpoints), with no overflow. The
failing endpoints were the clock gates of partition 0's input buffer and
their clones (``gate_clone_146`` to ``gate_clone_152``), a few segment
builder rows and bank addresses:

::

    Startpoint: u_crossbar/gen_partition[3].u_input_buffer/read_ptr[0]$_DFFE_PN0P_
    Endpoint: gate_clone_147 (rising clock gating-check end-point clocked by clk)
      ...  u_crossbar/gen_partition[0].u_input_buffer/_653_/Y (sky130_fd_sc_hd__nor2_4)   14.311
      ...  wire20085/X ... wire20078/X (eight sky130_fd_sc_hd__buf_6)                      16.523
                                    16.526   data arrival time
                                    15.233   data required time
                                    -1.293   slack (VIOLATED)

The clones' 19 registers each (entries of partition 0's input buffer) were
placed at x = 1,960 to 2,347 um, next to partition 2, while the buffer's
control logic stood near partition 0, about 1.5 mm west. The pre-CTS hook
put every gate at the centre of its registers, so the enable crossed that
distance through eight repair buffers, 2.1 ns of the path. Release 1.0 had
the same path class at -0.47 ns before its ECOs.

N2: gates near their enables
----------------------------

``flow/whf_top/pre_cts.tcl`` now traces each gate's enable back through
repair buffers to the cell that drives it. A gate whose register centre
lies more than 300 um from that cell stands 300 um from it, on the line to
its registers, the buffers of its enable are removed and ``repair_design``
buffers the net again, so the tree below the gate carries the distance.
On N1's placement this moved 255 gates and removed 62 buffers.

==========================  ===============  ===============
figure (ss, flow's repair)  N1               N2
==========================  ===============  ===============
setup after the tree        -1.279 ns        -0.306 ns
setup after global route    -1.569 ns        -0.466 ns
global-route overflow       0                0
==========================  ===============  ===============

N2 (flow of commit cc24379, 8 threads) routed in 55 minutes with five
rounds of antenna repair, but its last round ended with 6 shorts between
VDD and one signal net on met5, and the final report stopped:

::

    [WARNING PSM-0039] Unconnected instance wire20295/VPWR at location (1496.837um, 1727.505um).
    [WARNING PSM-0039] Unconnected instance wire20296/VPWR at location (1577.797um, 1738.385um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The hook's ``repair_design`` runs before the clock-tree stage applies the
platform's excluded cells, and it took ``probec_p_8``, a probe cell whose
supply and output shapes lie on met5, for two of its buffers (the trap
that release 1.1's ECO met in L14). The hook now applies the excluded
cells before its repair (N3, commit e528c2a).

N3: the excluded cells, and the ECO steps
-----------------------------------------

N3 (flow of commit e528c2a onwards, 8 threads) gave the same tree as N2
(setup -0.306 ns after it) and, with buffers in place of the probe cells,
-0.086 ns after global routing (TNS -12.0 ns, 5 endpoints, no overflow),
with 257 hold buffers. Detailed routing took five rounds of antenna repair
and ended with 0 violations. The flow's final report on the routed top
gave setup -0.77 ns at ss (TNS -8.60 ns), on its own extraction, which
reads the slow corner more pessimistically than global routing did.

Release 1.0's three ECO steps then ran on N3, and met two faults that
release 1.0's layout had not shown:

- The first timing ECO stopped in ``check_placement`` (DPL-0033, padding):
  the router's antenna repair, whose placement knows no padding, had put
  ``ANTENNA_7222`` against the tie cell ``u_bank_0/u_sram/u_macro_2``, and
  the ECO locks every cell that it does not change. ``eco_legalize`` now
  leaves such diodes free to move (commit bbb5178).
- The same step then stopped ten minutes into detailed routing with
  DRT-1231 on ``u_bank_3/port0_kind_2[0]$_DFF_PN0_/RESET_B``, a pin of a
  net that the ECO had not touched. Each ECO step now writes such pins to
  ``unreachable_pins.txt`` and runs again with their nets routed afresh,
  at most three times (commit b8f8aa5).

The first timing ECO then ran through in its second pass (430 cells
changed, 851 nets routed again, 0 router violations, no antenna
violation). The flow's final report on it:

==========================  ===========  ====================
figure (ss, flow's report)  N3 routed    N3 first timing ECO
==========================  ===========  ====================
setup WNS                   -0.77 ns     -0.32 ns
setup TNS                   -8.60 ns     -0.60 ns
worst slew slack            n/r          -1.515 ns (clock leaf)
==========================  ===========  ====================

The clock-leaf check before the second step found 58 leaf nets over
0.145 ns at tt, the worst 1.512 ns at
``u_bank_0/return_read_data[16]$_DFF_P_/CLK``. The clock-leaf ECO twinned
50 leaves and moved 8 leaf drivers; some twins took sinks 500 um and more
from their leaf driver, which shows that the gates moved towards their
enables left long gated clock nets behind them. Its routing stopped once on
DRT-1231 (the same reset pin) and ran again, then routed clean. The
second timing ECO read that layout's extraction (``flow/extract.tcl``):

::

    eco2: before repair
    worst slack max -0.57
    tns max -2.48
    worst slack min -0.07
    eco2: after repair, before routing
    worst slack max -0.18
    tns max -0.41
    worst slack min 0.03

It routed its 83 changed cells (179 nets) with 0 router violations and
placed the fillers. Its final report (written in the next session, from
the same database) gave setup +0.05 ns at ss and 21 pins over the data
slew limit, the worst 2.52 ns.

Sign-off after the second timing ECO
------------------------------------

``signoff run`` on that layout (``make signoff-top``, development build,
commit bc32bc2) passed every check but three:

==========================  ==================================================
check                       N3 after the second timing ECO
==========================  ==================================================
setup, ss, func             -0.173 ns (5 endpoints, TNS -0.355 ns): partition
                            0's input-buffer gate enables and two bank
                            addresses, all from the input buffers' read
                            pointers through the crossbar
data slew, ss               2.974 ns at ``u_bank_0/place17742/A`` (21 pins)
clock slew, tt              228.3 ps at ``u_bank_6/read1_pending``'s clock
                            pin (29 sink pins over 150 ps, on 9 nets)
hold, ff                    +0.030 ns
port skew (sign-off)        0.475 ns
gatesim                     24 of 24 (the twelve bench runs on the
                            synthesized and the final netlist)
drc, lvs, antenna, routing  passed
==========================  ==================================================

The record check also failed, since ``runs/signoff.csv`` holds release
1.0's figures until a run with ``--record``.

The slow data nets were long detours: the first timing ECO had put a
``buf_8`` beside the driver of ``u_bank_0/net17742``, and the router then
took that net 3.5 mm round, down the channel between the bank rows and
along the die's south edge, for a straight distance of 660 um through the
crowded hub; ``net22061`` ran 1.35 mm for 1.1 mm. The setup misses were
clock-gate enables and bank addresses whose capture registers had room to
spare: 1.1 ns and more on what they launch. The slow clock pins were at
the far ends of leaf nets and on clock gates that N2 had moved.

The third ECO (``flow/eco3.tcl``)
---------------------------------

A third ECO step on that layout reads parasitics extracted as sign-off
extracts them at ss, tt and ff, all three corners in one session, and
makes three kinds of edit:

- useful skew: each setup endpoint below +0.10 ns whose register or clock
  gate launches with room gets one or two ``clkbuf_16`` ahead of its clock
  pin (10 buffers on 8 endpoints);
- repeaters: each data net over 0.90 ns of slew at ss gets a ``buf_8``
  for about each 900 um of its routed path, placed on that path clear of
  the macros (8 repeaters on 6 nets, three of them on
  ``u_bank_0/net17742``);
- clock twins: each clock net with a sink over 0.140 ns at tt gets a twin
  of its driver beside the sinks on the side of its slowest pin (21 nets).

It then repairs hold at ff (60 buffers) and setup by sizing, and routes
the changed nets (0 router violations, no antenna violation). Its first
version's layout, in ``signoff run`` (development build, stopped before
the DRC), met the clock slew limit at tt everywhere and the data slew
limit on every data net, but:

- ``clkbuf_leaf_31_clk/A`` and ``clkbuf_leaf_30_clk/A`` on the clock net
  ``clknet_3_6_0_clk`` read 1.003 and 1.002 ns at ss, over the design's
  1.0 ns limit: the twins' inputs had loaded that net further;
- setup in ``func`` missed by 0.33 ps on ``scan_in[6]`` to
  ``u_hitfind_3/scan_in[0]``, whose input delay is counted from
  ``u_builder/q_row[117]``'s clock pin, a register below one of the
  twinned leaves: its clock now came later.

The third ECO therefore also twins clock nets with a pin over 0.90 ns at
ss (``clknet_3_6_0_clk`` and ``clknet_leaf_23_clk`` on that layout), and
it runs twice (variants ``eco3`` and ``eco4``), the second time on the
first's layout and its own extraction, since its session times its edits
without their new wires.

==============================  ==========================  ==========================
                                third ECO (``eco3``)        fourth (``eco4``)
==============================  ==========================  ==========================
setup at ss before the edits    -0.17 ns (TNS -0.36 ns)     -0.36 ns (TNS -1.13 ns)
clock buffers (useful skew)     10 on 8 ends                15 on 8 clock gates
repeaters                       8 on 6 nets                 none
clock twins                     23 nets                     2 nets
hold buffers, resized cells     133, 19                     79, 22
cells changed, nets rerouted    193, 382                    115, 224
router violations               0                           0
flow's report: setup, slews     -0.04 ns, none over         +0.03 ns, none over
==============================  ==========================  ==========================

In the fourth step's session, before its edits, the gate clones of
partition 0's input buffer (``gate_clone_146`` to ``gate_clone_153``)
missed setup: the third step's twins had moved their clock. The third step ran with ``flow/eco3.tcl`` of commit 53698e6 and the
fourth with that of eb1670d, which differs only in naming new cells after
the variant (``eco3_*`` in the third step either way; the stage was
marked up to date rather than run again). ``signoff
run`` on the fourth step's layout (``make signoff``, development build,
stopped during its DRC) passed every
slew limit, the clock-slew limit at tt and the electrical checks, but
missed:

- setup in ``func`` by 0.159 ns on ``scan_in[6]`` to
  ``u_hitfind_3/scan_in[0]`` (3 endpoints, TNS -0.254 ns): the input
  delay counts from the register nearest the mean clock arrival, which
  now came at 5.516 ns, 0.16 ns later than on the second ECO's layout;
- hold by 0.022 ns at ff (21 endpoints) and 0.006 ns at tt (5), on
  partition outputs into the input buffers and on a few scan inputs.

The ECO steps' clock buffers and twins had delayed the registers' tree,
while the partitions' own clock tree stayed as the clock tree stage had
balanced it, so the partitions' flops came 0.12 ns before the registers'
mean.

The last ECO (``flow/eco5.tcl``)
--------------------------------

The last step applies the clock tree stage's rule again on the fourth
step's extraction: the partitions' flops (their clk pins plus the slow
view's 1.847 ns of insertion delay) may stand at most 0.1 ns below the
registers' mean, and delay buffers at the head of the partitions' tree
bring them there. On the fourth step's layout the registers stood at
5.516 ns and the partitions' flops at 5.400 ns, and one ``clkbuf_16``
brought these to 5.577 ns. Hold and setup are then repaired as in the
other steps (19 hold buffers, 6 cells resized, 25 cells changed and 54
nets routed again, after one retry on the DRT-1231 pin of N3). The flow's
report gave setup +0.20 ns at ss and no slew over its limit.

``make signoff SIGNOFF_ARGS=--record`` on that layout (development build,
commit 7e48ba0 with ``signoff/pending`` emptied) gave SIGNOFF PASS for
the partition, and for the top every check passed (slack 45 of 45 items:
setup, hold, recovery and removal in both modes at all three corners;
electrical 19 of 19; LVS; gatesim 24 of 24) but one:

::

    FAIL  clocks       9 of 10 items passed
          fail port_skew/func/ss_100C_1v60/clk: 0.66602 ns (at most 0.5),
          u_fcmd_decoder/word[10]$_DFF_P_/CLK at 4.563, mean 5.229;
          1 of 112 port registers over

A register on a port path may stand at most 0.5 ns from the mean clock
arrival. The ECO steps had moved the mean from 5.114 ns (the second timing
ECO's layout) to 5.229 ns at ss, and left this register's clock where it
was. The project's own checks did not run, since they wait for the top's
sign-off step.

The last ECO (``flow/eco6.tcl``)
--------------------------------

The last step measures each port register's clock arrival and the mean
as the constraints' helper measures them for the port budgets (the
middle of the early and late arrival, per corner), and gives each port
register more than 0.35 ns before the mean at any corner clock buffers
ahead of its clock pin, one for each 0.18 ns of the excess, when what it
launches has room. On the fifth step's layout it found 43 such port
registers: ``u_fcmd_decoder/word[10]`` at 0.666 ns before the mean got two
buffers (it launches with 5.6 ns to spare) and
``u_readout/u_convert/l1a_valid_q`` at 0.358 ns one. Hold and setup are
repaired as before.

Sign-off of the final layout
----------------------------

The sixth step (variant ``eco6``) added the 3 clock buffers and 6 hold
buffers (9 cells changed, 17 nets routed again) with 0 router violations; the flow's report gave
setup +0.20 ns at ss and no slew over its limit. ``make signoff-top
SIGNOFF_ARGS=--record`` on its layout (development build, flow of commit
dce1626, 8 threads) gave:

::

    SIGNOFF PASS whf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================  ==================================================
check                       N3 final (``eco6``)
==========================  ==================================================
setup, ss, func             +0.0002 ns (shift +13.76 ns)
hold, all corners           +0.031 ns
clock slew at tt            142.3 ps (limit 150)
port skew                   0.435 ns (limit 0.5)
mean clock arrival          5.230 ns at ss, 2.907 ns at tt, 1.897 ns at ff
power (typical, workload)   155.7 mW
static IR drop              0.33%
placed cells, cell area     57,155, 598,448 um2 (51.4% of the core)
wire length                 4.527 m
==========================  ==================================================

The least setup slack, 0.2 ps, is on the enable of
``u_crossbar/gen_partition[0].u_input_buffer/gen_entry[1].u_gate`` from
``gen_partition[3].u_input_buffer/gen_entry[2].value[34]``, the path class
that N1 to N3 missed by 1.57 to 0.17 ns.

The gate-level check (gatesim) ran the twelve bench runs, ``aging`` and
``readout`` among them, on the synthesized netlist and on this layout's
netlist, 24 of 24 passed; the case at ``WIRES = 10`` has no netlist, since
the layout is built at ``WIRES = 8``. Not run on this layout in this
session: the project's own checks of ``make signoff`` (flat timing, bank
paths, port skew, the reset X-check of the netlist, the scan shift, bank
and clock latency, the hand-off views and their check), a clean ``make
signoff`` from a fresh clone and ``signoff run --release``. The picture
``whf_top_n3_routed.png`` is this layout's GDS.


The project's own checks on N3e
-------------------------------

After N3e's sign-off the own checks ran one by one in the development
build. ``utilization``, ``xcheck-netlist``, ``port-skew`` and
``bank-paths`` passed. ``bank-latency`` failed before measuring: synthesis
merges the time base's ``tcount[0]`` with ``time_now[0]``, which starts
at the same value and toggles with it, and keeps the second name. The
probe now accepts either, and on N3e's final netlists gives 4 cycles of
read latency on all eight banks (workload and conflict, ``BANK LATENCY
PASS``).

``flat-timing`` failed at ss in ``func`` on ``scan_in[6]`` into
``u_hitfind_3/scan_in[0]``, a scan-data pin at the head of a partition's
chain, with -0.059 ns, where sign-off gave +0.003 ns with the partition's
view. Taken apart stage by stage:

==============================================  ============  ============
stage                                           flat          view
==============================================  ============  ============
reference register's late clock latency         5.420 ns      5.491 ns
``scan_in[6]`` to the partition pin             3.477 ns      3.477 ns
capture clock at the partition's ``clk`` pin    15.780 ns     15.776 ns
setup at the pin                                0.342 ns      0.205 ns
slack                                           -0.059 ns     +0.003 ns
==============================================  ============  ============

The view's setup is 0.137 ns low: ``write_timing_model`` leaves out the
SDC's 5% derates, 0.166 ns on this pin, less 0.037 ns because the view
comes from the flow's extraction. Every input pin of the view was low by
0.155 to 0.165 ns at ss and 0.057 to 0.061 ns at ff, for setup and hold
alike; outputs were right, because sign-off derates the view's arcs. The
flat check, on its side, took its port-budget reference register from
both levels' registers before the wires were read (mean 2.881 ns), where
sign-off takes it from the top's own registers with the wires (5.230 ns),
which moved every port path by about 0.07 ns. With the reference taken as
sign-off takes it, the flat check gives -0.130 ns and agrees with sign-off
within 0.3 ps on every path that starts and ends at the top's registers.
The views now get a margin on every input pin's setup and hold, 0.170 ns
at ss, 0.110 ns at tt and 0.065 ns at ff (``flow/view_margin.py``), so
the top is closed against the derated partition, and N3e, which met
timing against the views without it, misses setup by 0.130 ns.

N4: lap states
--------------

The readout repair of the lap states (plan, section Readout start points)
brought the top's own logic to 40,217 cells after synthesis (38,242
without buffers and ties, against the size check's bar of 39,000). N4
(flow of the working tree after commit d64a12d, 8 threads, with the view
margins) reached the clock tree with -0.654 ns of setup at ss (64
endpoints). Besides the clock gates of the input buffers, the path class
of N1 to N3, the new lap states missed by 0.44 ns: the crossbar's write
grant crossed the die to the queue and fanned out to 17 flops of each
ring:

::

    Startpoint: u_crossbar/gen_partition[0].u_input_buffer/read_ptr[0]
    Endpoint: u_readout/u_queue/entry[4].laps[36]
      ...  u_crossbar/_4431_/Y (nor2_8)                       11.515
      ...  u_readout/_516_/Y ... place12659/X (buf_12)        15.213
      ...  u_readout/u_queue/_07737_/Y (o21ai_0)              16.486
                                    -0.443   slack (VIOLATED)

At the same time a bench of the top under load (``make bench-load``)
found that a ring full at the start point which had taken fewer writes
than its depth since ended its reads at the last surviving entry without
``ring overwritten`` (review row A9). N4 was stopped after global routing
began. The marker writes are now registered once near the crossbar, and
each ring has a registered overwrite flag. With both, the top's own logic
is 40,331 cells (38,366 without buffers and ties).

N5: the layout of release 1.1's RTL
-----------------------------------

N5 is the flow of commit 041f440 (8 threads) on the RTL with lap states,
registered marker writes and overwrite flags, with the partition views'
margins. The partition itself is P4's, and its own sign-off passed again
with the bench of this RTL (``make signoff-hitfind SIGNOFF_ARGS=--record``,
SIGNOFF PASS whf_hitfind, 28 checks passed). The top's stages gave, in the
flow's own reports at ss (the last column on sign-off's kind of
extraction of the layout before it):

==================  ===========  ==========  ==============================
stage               setup (ns)   hold (ns)   notes
==================  ===========  ==========  ==============================
clock tree          +0.008       +0.050      after the tree's repair
global route        -0.101       +0.015      0 overflow
route, final        -0.695       -0.072      0 router violations, 110,032 cells
``eco``             -0.934       -0.066      489 cells changed
``eco2``            -0.659       -0.051      -1.16 ns with sign-off's extraction
``eco3``            -0.320       -0.073      171 clock buffers, 31 repeaters
``eco4``             -0.327       -0.041      the third step again
``eco5``, ``eco6``   -0.326       -0.041      6 setup and 23 hold endpoints
==================  ===========  ==========  ==============================

With sign-off's extraction after ``eco2`` the worst endpoints were the
registered marker writes (``u_readout/ring_marker[10]``, -1.16 ns), which
the placer put near the queue that they feed, so the crossbar's write
grant still crosses the die before them, then the segment builder's
``s_row`` registers, the clock gates of the input buffers and their clones
(the class of N1 to N3), bank addresses and ring fill counts. The third
step gave the marker registers 2 to 7 clock buffers each (they launch with
more than 5 ns to spare) and left five gate clones, which launch with less
than the buffers would take. The fourth to sixth steps changed little:
the sixth step's layout (``eco6``, 111,205 cells) misses setup by 0.326 ns
and hold by 0.041 ns in the flow's report.

N5: sign-off of the sixth step's layout
---------------------------------------

``signoff run`` on ``eco6`` (development build, in a folder of its own)
failed two checks and passed every other, DRC and LVS among them:

::

    FAIL  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 19 pins over; worst
          clkbuf_leaf_170_clk_regs/A 1.684 ns (at most 1), sram_clock_421/A 1.684 ns
    FAIL  slack        44 of 46 items passed
          fail setup/func/ss_100C_1v60: -0.63323 ns (at least 0),
          u_crossbar/gen_partition[1].u_input_buffer/read_ptr[0]$_DFFE_PN0P_/Q to
          gate_clone_153/GATE; 7 of 20481 endpoints miss, by 2.957 ns in all

Hold passed (+0.030 ns at ff), against the flow's -0.041 ns. Both misses
have one cause. The first ECO step (``flow/eco.tcl``) puts a ``buf_8``
beside every driver over the slew limit, and one of them was the clock
net ``clknet_4_2__leaf_clk_regs``: its ``buf_8`` (``eco_slew_1023077``)
drove 16 leaf buffers and two SRAM clock buffers spread over 700 x 840 um,
at 1.684 ns of slew at ss, and brought them 1.35 ns after its input.
The later steps give clock twins only to nets that a clock buffer drives,
so it stayed. All seven setup misses start at ``read_ptr[0]`` of
partition 1's input buffer, clocked through it at 6.66 ns where the tree's
other leaves arrive at about 5.2 ns.

Seventh and eighth steps: the clock net behind a data buffer
------------------------------------------------------------

The seventh step (``flow/eco7.tcl``) finds each data buffer in the clock
network (from the clock port through buffers, inverters and clock gates),
makes it a ``clkbuf_16`` and splits its sinks by k-means on their places
into the fewest groups whose sinks lie within 250 um of their centre. The
buffer keeps the group nearest to it; each other group gets a
``clkbuf_16`` at its centre, fed from the buffer's input net. On ``eco6``
it found only ``eco_slew_1023077``: four groups of 4, 10, 3 and 1 sinks, 3
new clock buffers, 4 cells changed and 5 nets routed again. The sinks now
arrive about 1.5 ns earlier at ss, in line with the rest of the tree.

The eighth step runs ``flow/eco3.tcl`` again on the seventh's layout and
its own extraction: before its edits the worst setup was -0.114 ns on
``gate_clone_153`` (from -0.634 ns); it gave that gate and two more clock
buffers for useful skew (4 in all), one slow clock net a twin, and
repaired hold at ff. ``signoff run --only slack,electrical,clocks`` on its
layout gave setup +0.105 ns, hold +0.030 ns, and no slew over its limit.
``make signoff-top SIGNOFF_ARGS=--record`` on it (flow of commit 6783c2c,
8 threads) gave SIGNOFF PASS whf_top (30 passed; not applicable: frozen,
rebuilt, faults, record).

The project's own checks on ``eco8`` ran one by one in the development
build: ``bank-paths``, ``port-skew``, ``utilization``,
``xcheck-netlist``, ``scan-shift``, ``bank-latency`` and
``clock-latency`` passed. ``flat-timing`` failed hold at ff by 0.013 ns
on two endpoints (TNS -0.014 ns):

::

    Startpoint: u_hitfind_1/u_merger/hit_data[27]$_DFF_PN0_
    Endpoint: u_crossbar/gen_partition[1].u_input_buffer/gen_entry[0].value[34]$_DFF_P_
       2.047 ^ u_hitfind_1/u_merger/hit_data[27]$_DFF_PN0_/Q
       2.221 ^ .../gen_entry[0].value[34]$_DFF_P_/D
       capture clock through eco3_skew_28 to eco3_skew_32, gate_clone_150
                                    2.235
                                   -0.013   slack (VIOLATED)

Sign-off gave the same path +0.030 ns with the partition's fast view. The
view's clock to output comes from the partition flow's single extraction,
a few tens of ps above what flat timing gives on sign-off's parasitics,
and the capture clock carries the five buffers of useful skew that the
third step gave ``gate_clone_150``.

Ninth step: hold margin at the partitions' outputs
--------------------------------------------------

The ninth step (``flow/eco9.tcl``) follows each partition output through
the top's logic to the registers it reaches (144 output nets, 668
registers), times each of them with 0.06 ns more hold uncertainty in its
own session only, and repairs hold with the steps' usual 0.03 ns margin:
17 hold buffers, 17 cells changed, 34 nets routed again; the flow's report
gave setup +0.171 ns and hold -0.029 ns (its own extraction, all corners
in one session).

The first run of this step looked its clock pins up with the brackets of
their names escaped twice, so that most of the 668 registers were not
found (OpenSTA's STA-0363 warnings only) and it repaired 17 endpoints.
Flat timing on its layout still failed hold at ff by 0.001 ns on
``u_crossbar/gen_partition[3].u_input_buffer/gen_entry[3].value[7]``
from ``u_hitfind_3/u_merger/hit_data[7]`` (+0.033 ns with the view). The
step now takes the names as the database gives them and stops on a pin
that it cannot find. Run again on the eighth step's layout (flow of
commit d0c5929), it found 78 endpoints under the margin and inserted 28
hold buffers (68 cells changed, 136 nets routed again); the flow's report
gave setup +0.171 ns and hold +0.015 ns.

Sign-off of N5
--------------

``make signoff-top SIGNOFF_ARGS=--record`` on the ninth step's layout
(development build, 8 threads) gave:

::

    SIGNOFF PASS whf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================  =============================  =============================
check                       ``eco8``                       ``eco9`` (final)
==========================  =============================  =============================
setup, ss, func             +0.105 ns                      +0.106 ns
setup, ss, shift            +11.20 ns                      +11.20 ns
hold, all corners           +0.030 ns                      +0.030 ns
clock slew at tt            139.5 ps (limit 150)           139.5 ps
port skew                   0.451 ns (limit 0.5)           0.451 ns
mean clock arrival          5.094, 2.830, 1.843 ns         5.095, 2.830, 1.843 ns
power (typical, workload)   157.3 mW                       157.3 mW
static IR drop              0.33%                          0.33%
placed cells, cell area     64,046, 651,160 um2            64,115, 651,843 um2
wire length                 5.036 m                        5.038 m
flat timing                 hold -0.013 ns at ff (fails)   setup +0.137 ns, hold +0.030 ns
==========================  =============================  =============================

The least setup slack at sign-off is on on the path from ``scan_in[7]`` into partition 3's scan input, which the view's margin holds; the top's own paths follow with +0.137 ns from partition 3's input buffer to the marker register of ring 31 and +0.150 ns on the enable of ``gate_clone_161``. The gate-level
check ran the twelve bench runs, ``readout`` with its lapped, stall and
overwrite parts and ``aging`` among them, on the synthesized netlist and
on this layout's netlist: 24 of 24 passed.

The project's own checks of ``make signoff`` then ran one by one on this
layout in the development build, each in its own make: ``flat-timing``,
``bank-paths``, ``port-skew``, ``utilization``, ``xcheck``,
``xcheck-netlist``, ``scan-shift``, ``bank-latency``, ``clock-latency``,
``handoff-check``, ``pin-table-check`` and ``routed-bad-inputs``. All of them
passed: flat timing gave +0.137 ns of setup at ss and +0.030 ns of hold
at ff, the bank paths' least setup slack was +0.550 ns (hub to bank
registers), every bank's read latency was 4 cycles, and the scan shift
went through all 19,940 scan flops in 17,173 cycles. ``handoff-check``
failed on its first run, which started before sign-off had written its
report (``no report build/signoff/whf_top/report.json``), and passed when
run again after it. The load bench ran on this layout's netlists of both
levels (``make bench-load-netlist``, Verilator): the stalls of 9,500 and
9,800 cycles at ``WIRES = 8`` both passed, with the same output as on the
RTL (2,697 and 2,656 readout words, 0 of the 78 events that must come out
whole missing or flagged). With the kit's own flop models the netlist was
inert (1 readout word, 80 errors): Verilator makes each line of a flop's
edge table a process with a blocking assignment, so a register of the SRAM
model clocked at the same edge takes the flop's new output. The netlist
run therefore uses ``tb/models/sky130_sequential.v``, behavioural models
of the netlists' scan flops, clock gate and lock-up latches written from
their Liberty functions. On a copy of the netlist in which the data input
of ``u_readout/u_scan/ring[0]`` was tied low, the same run failed (79
errors, 61 of the 78 events not read out).
Not run: a clean ``make signoff`` from a fresh clone with an empty build
folder, and ``signoff run --release``.

Release bars on the development build
-------------------------------------

To see whether release 1.1 would pass its release check before the clean
build, ``signoff run --release`` ran on N5's development build, each level
with an ``--out`` of its own:

::

    signoff run signoff/whf_top.toml --release --out build/signoff/release_top -j 6
    SIGNOFF PASS whf_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff run signoff/whf_hitfind.toml --release --out build/signoff/release_hitfind -j 8
    SIGNOFF PASS whf_hitfind: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The ``record`` check compared the top's figures with those that ``make
signoff-top SIGNOFF_ARGS=--record`` had written (22 of 22 items passed).
This is not release 1.1's release check, which runs on a clean ``make
signoff`` from a fresh clone.
