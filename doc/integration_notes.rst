Platte-WHF integration notes
============================

``whf_top`` is delivered as a hard block of 3,595.36 x 1,811.52 um in
sky130hd. It has one clock (``clk``, 80.16 MHz), one asynchronous reset,
two modes and a met5 supply grid that the chip feeds at the west and east
edges. These notes give what the chip must provide at each of them. Top
figures and partition figures come from run T8, the clean sign-off run of
the run records (Runs), in which both levels of release 1.0 gave SIGNOFF
PASS; the partition's layout in T8 is that of run P4, which release 1.1
keeps. Release 1.1's top is described in section Release 1.1. What stays open is listed in
Platte-WHF, section What is closed and what is open.

Release 1.1
-----------

Release 1.1 adds the record limit (Platte-WHF interface specification,
section Record limit) and repairs the top's readout and time base: an
event's scan starts each ring where it stood when the event became ready,
ages that an 18-bit difference would fold are kept as flags, and the
partitions take ``WIRES`` from the top (interface specification, sections
Time base and marks and Level-1 accepts and readout). Its top was laid out
afresh (run N5 of the run records) on release 1.0's outline, pin places,
SRAM places and flow, with the partitions' views given a margin, and the
partitions are unchanged.
Three things change at the block's edge. Configuration register 0x053
holds the limit (reset value 4095, which cuts no event). The trailer word
carries the cut flag in bit 6 and the event number's low 6 bits in
[5:0], where release 1.0 had the low 7 bits in [6:0], so a receiver that
checks the trailer's event number against the header must compare [5:0].
An event's readout starts one cycle later than in release 1.0, in the
cycle after ``tcount`` has passed its window end by 128 cycles.

The figures in these notes marked T8 are release 1.0's. Release 1.1's
figures, and the comparison of both releases, are in the Platte-WHF
README and in the run record of N3 to N5.

Release 1.1's RTL adds a lap state and an overwrite flag for each ring to
the readout (Platte-WHF plan, section Readout start points), and its top
was laid out again from that RTL (run N5). After ten ECO steps on the
routed database, N5 gave SIGNOFF PASS in the development build, with
setup +0.106 ns at ss and hold +0.030 ns, and the project's own checks
passed on it, flat timing of both levels among them (+0.137 ns setup at
ss, +0.030 ns hold at ff). The partitions' timing views carry a margin on
their input pins for the 5% derates that the view writer leaves out (up
to 0.17 ns at ss), and the top's registers behind the partitions' outputs
were repaired with 0.06 ns of extra hold margin, since flat timing gave
those paths up to 0.043 ns less hold slack than the fast view. Open at
this hand-over: a clean build of release 1.1 from a fresh clone, its
release check and tag (Platte-WHF, section What is closed and what is
open). The hand-off views in ``build/handoff`` come from N5. The clock
figures below are T8's; N5's mean clock arrival is 5.095, 2.830, 1.843 ns at ss, tt and ff.

Clock
-----

``clk`` enters at the centre of the north edge on met2 (x = 1,797.91 um).
Its period is 12.475 ns in ``func`` and 50 ns in ``shift``. The block is
timed with 0.40 ns of setup and 0.05 ns of hold uncertainty, 5% on-chip
variation on cells and nets, and a ``clkbuf_8`` driving the pin.

Inside the block the clock reaches the partitions' ``clk`` pins through an
H-tree of its own, and the top's registers, clock gates and SRAM clock pins
through the top's tree. The insertion delay of each sink group on the
sign-off parasitics (``make clock-latency``, T8) is given below as
min to max (mean) in ns. The partitions' flops are their pin's arrival plus
the clock tree delay of the partition's view.

======================  =====  ======================  ======================  ======================
sink group              pins   ss_100C_1v60            tt_025C_1v80            ff_n40C_1v95
======================  =====  ======================  ======================  ======================
partition ``clk`` pins  4      3.165 to 3.211 (3.187)  1.775 to 1.804 (1.789)  1.158 to 1.180 (1.169)
partition flops         4      4.907 to 5.164 (5.034)  2.758 to 2.903 (2.830)  1.828 to 1.932 (1.880)
ungated registers       762    4.783 to 5.357 (4.992)  2.696 to 3.022 (2.810)  1.789 to 1.996 (1.863)
gated registers         6,316  4.722 to 5.557 (5.053)  2.626 to 3.112 (2.821)  1.708 to 2.049 (1.846)
clock gates             408    3.793 to 4.765 (4.197)  2.123 to 2.692 (2.365)  1.376 to 1.772 (1.546)
SRAM clock pins         16     4.739 to 5.311 (5.041)  2.668 to 2.992 (2.831)  1.769 to 1.973 (1.871)
======================  =====  ======================  ======================  ======================

These are latest rising arrivals without derates. The mean arrival over
all the top's registers, as sign-off gives it, is 5.046 ns at ss,
2.820 ns at tt and 1.848 ns at ff (T8). Every port register lies within
0.311 ns of that mean at ss, 0.202 ns at tt and 0.148 ns at ff, against a
limit of 0.5 ns (T8). All arrivals count from the clock edge at the
input of the ``clkbuf_8`` that the constraints put at the pin.

T8's tree follows the latency budget in the Platte-WHF plan (section
Clock tree), which sets the measured ranges beside the budget. Clock gates with more than 24 registers are cloned before the tree
is built, each clone placed among its own registers, which gives 408 gates
in place of 191. Each SRAM clock pin has a ``clkbuf_16`` of its own beside
the macro, and the partitions' ``clk`` pins have their own H-tree from
the clock port. A gate is still clocked ahead of its registers (about
0.86 ns on average at ss), and the least setup slack, +0.071 ns at ss, is
on the enable of such a clone. After routing, the four leaves whose
register clock pins passed 145 ps at tt got a twin driver beside their far
registers or had their driver moved to them; the worst register clock
slew at tt is 143.9 ps against 150 ps (T8).

The port budgets below count from that mean arrival, as sign-off does,
and not from the clock pin. The chip's clock must therefore reach the
registers that drive or capture the block's ports at the block's own mean
latency: about 5.0 ns after the clock edge at ss, 2.8 ns at tt and
1.8 ns at ff (T8). A chip register clocked earlier than that loses the
difference from the setup budget of a block output that it captures, and
needs as much extra minimum delay on a block input that it launches. A
chip register clocked later does the reverse. For example, a register that
captures ``seg_data`` at 4.0 ns at ss has 5.2 ns for its wire and logic,
not the 6.2 ns of the budget.

Port budgets
------------

The top's budgets are the specification's. Each is the delay outside the
block, as an input or output delay from the mean clock arrival. The last
column is what that leaves inside the block in ``func`` after the setup
uncertainty.

==================================================  =====  =====================  ============  ====================
ports                                               edge   ``func`` max (ns)      ``shift``     inside (ns)
==================================================  =====  =====================  ============  ====================
``sample_data``                                     south  input 5.0              20.0          7.075
``fcmd_valid``, ``fcmd_data``, ``l1a_valid``,       north  input 5.6              20.0          6.475
``l1a_time``
``ro_ready``                                        north  input 6.2              20.0          5.875
``seg_valid``, ``seg_data``, ``ro_valid``,          north  output 6.2             20.0          5.875
``ro_data``
``scan_in``                                         west   input 6.2              20.0          5.875
``scan_out``                                        east   output 6.2             20.0          5.875
``scan_en``, ``test_mode``                          west   input 6.2, held 0      20.0, held 1  none
``rst_n``                                           west   maximum delay 6.2      25.0          none
==================================================  =====  =====================  ============  ====================

Every minimum delay is 0.0 ns. The block takes inputs that change right
at the common clock edge, and its outputs are only held past that edge by
the 0.05 ns of hold uncertainty (the output hold slack is 0.188 ns at ff,
T8), so the hold time of the chip's capturing registers is the chip's to
cover. Inputs are timed as driven by a
``buf_2`` and outputs with 20 fF of load. ``ro_ready`` is the only input
that is not registered at the pin: it drives the load enable of the
``ro_data`` register and the readout FIFO's pop. The shift budgets are the
tester's strobes at 40% of the 50 ns period. ``rst_n`` has a maximum delay
from the pin, without clock latency, and no hold check (see Reset).

The partitions are not seen from outside the block. Their budgets follow
from the floorplan: 7.5 ns outside every registered pin, 5.3 ns on
``sample_in`` and a maximum delay of 4.9 ns on ``rst_n`` (Platte-WHF plan,
section Port budgets). They are given pin by pin, in both modes, in the
partition pin table (whf_hitfind pins).

Reset
-----

``rst_n`` is active low, asserted asynchronously and released through a
two-flop synchronizer at the top, then through another in each partition.
It must stay low for at least 16 cycles of ``clk``, which covers both
synchronizers, the sample history and the bank pipelines. Cycle 0 begins
with the second rising edge of ``clk`` at which ``rst_n`` is high
(Platte-WHF interface specification, section Reset). During reset
``seg_valid`` and ``ro_valid`` are low, and samples, fast commands,
level-1 accepts and ``ro_ready`` are ignored. The SRAM contents are not
cleared, and none is read before it has been written.

Because the release is synchronized, the chip does not need to time it to
``clk``. In ``func`` the 6.2 ns maximum delay bounds only the path from the
pin to the top's synchronizer. In ``shift`` the 25 ns bound covers the
path to every register. With ``test_mode`` high, ``rst_n`` bypasses both
synchronizers and reaches every register directly, so the reset ends at
the edge where ``rst_n`` rises. ``test_mode`` must change only while
``rst_n`` is low. The reset X-check (``make -f scripts/checks.mk xcheck``
and ``xcheck-netlist``) starts every register unknown and passed on the RTL
and on the final netlists of both levels (827 cycles, T8).

Modes and scan
--------------

=========  =========  ===========  =============  ====================
mode       period     ``scan_en``  ``test_mode``  use
=========  =========  ===========  =============  ====================
``func``   12.475 ns  0            0              operation
``shift``  50 ns      1            1              scan shift at 20 MHz
=========  =========  ===========  =============  ====================

Every flop of both levels is a scan flop. ``scan_en`` also drives the scan
enable of every clock gate, so gated registers are clocked during shift.
There are eight chains. Chain ``k`` starts at ``scan_in[k]``, runs through
chain ``k mod 2`` of partition ``k / 2`` (1,294 flops), then through the
lock-up latch ``scan_lockup_k`` and an equal share of the top's own flops
(883 or 884), and ends at ``scan_out[k]``. Chains 0 and 4 are 2,177 flops
long and the other six 2,178, which puts all 17,422 scan flops on a chain
(T8). The lock-up latch is a ``dlxtn_1`` that is transparent while
``clk`` is low. It sits where the chain leaves the partition's clock tree
and joins the top's, so that the partition's last flop and the top's first
flop do not have to be clocked together. The scan shift simulation
(``make -f scripts/checks.mk scan-shift``) flushed every chain of the final
netlists in 14,025 cycles at 50 ns (T8).

Power
-----

The partition has met1 rails and met4 straps and has its supply pins on
met4. The top adds met4 straps at 54.28 um pitch and met5 straps 3.2 um
wide across the whole die. The met5 straps join the partitions' and SRAMs'
met4 supply pins through macro grids. The chip grid must meet the met5
straps at the west and east edges, where sign-off applies the supplies at
x = 3.20 and 3,592.16 um:

=====  ===========================  =======  ============
net    strap centres, y (um)        straps   feed points
=====  ===========================  =======  ============
VDD    35.88 to 1,785.88, every 25  71       142
VSS    23.38 to 1,798.38, every 25  72       144
=====  ===========================  =======  ============

The specification allows 3% of static IR drop per rail, split into 1% in a
partition and 2% at the top. The top's drop is measured with ideal
supplies at the feed points and the partition's at its met4 supply pins,
so the chip grid's own drop up to the feed points is not included.

===============  =====  ======================================  ======================
level            limit  static IR drop                          power (tt, workload)
===============  =====  ======================================  ======================
``whf_hitfind``  1%     0.0076% VDD, 0.0071% VSS (T8)            14.0 mW (T8)
``whf_top``      2%     0.325% VDD, 0.327% VSS (T8)             152.8 mW (T8)
===============  =====  ======================================  ======================

The top's 152.8 mW is an estimate, with the activity of the sustained
workload taken from a simulation without cell delays (so glitch power is
left out) at tt_025C_1v80 only. It is made up as follows (T8):

=================================================  ========
part                                               mW
=================================================  ========
four partitions at 14.0 each                       56.0
eight SRAMs at about 8.1 each                      64.7
the top's own cells, 24.7 in the clock network     32.1
total                                              152.8
=================================================  ========

Each SRAM counts with the 3.1 mW of its typical Liberty view plus the
5 mW per bank of the specification's limits, and both figures are
estimates. The clock network took 12.4 mW in T6. The 217 gate clones and
678 delay buffers of the rebuilt tree doubled it.

Partition views
---------------

The top is built on three views of the partition, all from its routed
database (P4, ``make abstract-hitfind``):

=================  ===========================================================  ======================================
view               contents                                                     used by the top for
=================  ===========================================================  ======================================
Liberty            one timing model per corner (slow, typical, fast), ``func``  synthesis, placement, clock tree,
                   only, with the clock tree delay of the partition             routing and sign-off timing
abstract LEF       pins and an obstruction over each layer used, with           floorplan, routing, antenna repair
                   ``ANTENNAGATEAREA`` 0.06 um2 on every input pin
GDS                the routed layout                                            the top's GDS, DRC and LVS
=================  ===========================================================  ======================================

The Liberty views are written one corner per session, because with
several corners loaded every view got the slow corner's clock-to-output.
They use the flow's own extraction of the routed partition. The antenna
gate areas are added because OpenROAD's abstract carries none, and without
them the top's router would see no gate behind a partition pin and could
leave a net that breaks the antenna rule. The SRAM's LEF gets the same
treatment. The view's clock tree delay (1.74 to 1.95 ns at ss, P4) tells
the top how far behind its ``clk`` pin a partition's flops are clocked,
and the top's tree reaches the pins that much earlier than its own
registers, so that the partitions' flops land with them. The top's sign-off
times the partitions through these views, and the flat-timing check times
both levels together on their sign-off netlists and parasitics. Both gave
+0.071 ns of setup at ss in ``func``, on the enable of ``gate_clone_157``,
and +0.033 ns of hold at ff on the same path into bank 7 (T8).

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/<level>/`` from the databases named in their sign-off
configurations:

======================================  ==========================================================
file                                    contents
======================================  ==========================================================
``<level>.gds``                         the final layout
``<level>.v``, ``<level>.pg.v``         netlist without physical-only cells, and with supplies
``<level>.lef``                         abstract, with ``ANTENNAGATEAREA`` on every input pin
``<level>_<corner>.lib``                timing model, ``func``, on sign-off's parasitics
``<level>_<corner>.spef``               sign-off's extraction
``<level>_<mode>_<corner>.sdc``         stand-alone constraints
======================================  ==========================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the modes
``func`` and ``shift``. The top's Liberty views are written with the
SRAM's typical view and with the partition views that the top was built
on, those of the flow (see below).

There is one SDC per mode and corner because the port budgets count from
the mean clock arrival, which differs by corner. Sign-off takes the
register nearest the corner's mean and the written SDC names it as the
reference pin of every input and output delay. No single register is
within 1 ps of the mean at all three corners (the best is about 10 ps off
in P4 and T6), so one SDC cannot reproduce sign-off at all three. The SDCs
source no other file and name no path of the tool installation.

``make handoff-check`` runs sign-off's timing checks on each level with the
hand-off SDCs in place of the project's constraints, and compares every
setup and hold slack, in both modes at the three corners, with the
project's run to within 1 ps, and every item of that run must pass. On
T8 all twelve figures of each level agree to 0.000 ps. ``write_sdc`` drops
comments, and ``set_case_analysis`` takes no ``-comment``, so each
exception of a written SDC gets its reason again from the line above the
command that it came from in the constraints, as sign-off asks of every
exception. With a partition budget moved by 0.1 ns, or with one reason
removed, the check fails (``make routed-bad-inputs``).

Estimates and what was not run
------------------------------

- The SRAM has a typical view only (TT, 1.8 V, 25 C). It is used at every
  corner with a 10% derate on its own delays in place of 5%, and its
  0.04 ns slew limit on ``addr0``, ``addr1`` and ``wmask0`` is replaced by
  the 1.0 ns limit of the constraints. Every path to or from an SRAM, and
  the SRAM's power, is an estimate.
- Power is taken at the typical corner only, from zero-delay activity, and
  with the SRAMs estimated as above. The IR drop rests on the same power.
- The partition's Liberty views that the top is built and signed off with
  come from the flow's own extraction of the routed partition, at one
  corner. Sign-off extracts every corner on its own, and the hand-off views
  of the partition come from that extraction. The two sets differ by up to
  56 ps at ss, 52 ps at tt and 62 ps at ff in their timing tables, and the
  clock tree delay at ss is 1.74 to 1.95 ns in the first and 1.78 to
  1.99 ns in the second (P4).
- The top's margins are thin: +0.071 ns of setup at ss, +0.033 ns of hold
  at ff and 143.9 ps of clock slew at tt against 150 ps (T8).
- The netlist runs of the probe, the X-check and the scan shift are
  functional simulations in Icarus with unit or zero delays, not timing
  simulations.
- The density rules of the kit's deck were not checked at either level, and
  the insides of the SRAM macros are not checked by DRC or LVS.
  Equivalence was proved with ``scan_en`` at 0 only.
- No test patterns have been generated, and only the shift of every chain
  has been simulated. Scan capture is timed only as ``func``.
- Nothing of the chip was run here: its clock tree, its supply grid and
  the wires to the ports are the chip's to check against these figures.
