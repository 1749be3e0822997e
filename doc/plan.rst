Platte-WHF plan
===============

Platte-WHF is the hit finder and segment builder of the tracking-trigger
front-end ASIC. One ASIC serves 32 sense wires of a drift chamber. Every
12.475 ns (80.16 MHz, twice the 40.08 MHz bunch crossing) it takes one
10-bit sample of each wire, finds pulses, stores the newest 64 hits of
every wire in SRAM, builds a segment word when a new hit lines up with the
newest hit of a neighbor wire, and reads out the hits around a level-1
accept. The design is one clock domain in sky130hd. It is built as four
hardened copies of one hit-finder partition (``whf_hitfind``) and a top
level (``whf_top``) that holds eight 256x32 SRAM banks, the write crossbar,
the segment builder, the readout engine, the configuration decoder and the
time base.

This page is the specification of the implementation: the pipeline, the
clocking, the floorplan, and the sizes and margins behind them. What can be
seen at the ports is defined in the interface specification.

Data flow
---------

Samples enter at the south edge, 32 x 10 bits per cycle (2.57 GS/s). Each
partition handles eight wires. Per wire, a four-stage pipeline forms the
first and second differences, subtracts a tracked pedestal, compares with
the wire's threshold and runs the hit finder. A closed hit becomes a 32-bit
record (pile-up flag, wire, 12-bit time, 13-bit charge) in a four-entry
per-wire FIFO, and a round-robin merger sends at most one record per cycle
to the top.

At the top, each partition's stream enters a four-entry input buffer. The
time is extended to 18 bits and the wire becomes global. Wire ``w`` is
stored in bank ``w mod 8``, so neighbor wires always sit in different
banks. Each bank has its own round-robin arbiter, so up to four records are
written in one cycle when they go to different banks. For every write, the
segment builder looks up the newest entry of both neighbor rings and
compares times. The readout engine waits until the window of a level-1
accept is complete in the rings, notes where each ring stands at that
moment, then reads every ring backwards from there and sends the matching
records between a header and a trailer.

Partition pipeline
------------------

===========  ===================================================================
stage        work
===========  ===================================================================
1            sample register at the partition input
2            ``d1 = x[n] - x[n-1]``, ``y = x - floor(P / 64)``
3            ``d2``, compare ``y > threshold``, ``floor(64 x / 2^k)`` with k one-hot
loop         pedestal update, one cycle, frozen by the compare of its own sample
4            hit finder state, record build
5            record FIFO write
6            merger output register (``hit_valid``, ``hit_data``)
===========  ===================================================================

Two recurrences cannot be pipelined: the pedestal update and the hit finder
state. The pedestal loop is the one that sets the clock. Written directly,
``P += (X >> k) - (P >> k)`` is a shifter, two 17-bit adders and two muxes,
about 13.6 ns at the slow corner with margins, which misses 12.475 ns. We
write it as one carry-save row (``P``, ``X >> k``, ``~(P >> k)`` and a
carry-in of 1) feeding one carry-propagate adder. The shift amount ``k`` is
held one-hot, so each shifter is one AND-OR level, ``X >> k`` is formed a
stage earlier, and freeze and reset-load share one mux. This estimates at
about 8.8 ns including the margins below, and the measured slack is given
in the run records from the first synthesis on.

Because ``k`` travels down the pipeline with ``X >> k``, both shifts of one
update use the same ``k`` after a configuration write. The update is frozen
by the compare of the same sample, so a pulse never pulls the pedestal up
before the freeze. A freeze lasts at most 32 samples, so a baseline step
larger than the threshold cannot freeze a wire for good.

Top pipeline and ordering
-------------------------

Accepted writes are ordered by cycle and then by partition number (the
write order). A lookup must see every write to its ring that comes before
its own write in this order. We meet the rule without a forwarding
network. When a write is accepted, the builder takes the write pointer and
fill count of both neighbor rings as they stand at that point in the write
order, which includes a same-cycle write from a lower-numbered partition.
The lookup then reads exactly that address. A write reaches its SRAM at
the edge that ends the second cycle after its grant, one edge before the
earliest read edge of any lookup that must see it, and a ring is overwritten
only after 64 more writes, so the address read still holds the right entry.
The extra edge matters because the SRAM returns unknown data when one edge
reads and writes the same address.

The lookups of one grant cycle form a row, kept in a queue per bank. A row
is issued only when every bank it touches can take its part in that cycle,
so every lookup of the row returns exactly 4 cycles later and the results
come back in write order without a reorder buffer. While a waiting row
needs both ports of a bank, that bank's arbiter grants no write, so rows do
not starve behind writes. Segments leave in write order through a 16-entry
FIFO, one per cycle.

The readout engine holds an event until the time counter has passed the
end of its window by 128 cycles. Without contention a hit reaches its ring
15 cycles after its leading-edge sample. The worst waits on the way are the
record FIFO (4 records behind 8 wires, 32 cycles), the input buffer and the
bank arbiters (4 records at up to 4 cycles each, 16 cycles), which gives
about 63 cycles. The 128-cycle bound leaves a factor of two for
backpressure from the lookup queues. The probe testbench reports the
longest delay it sees.

Latency budget
--------------

From the cycle in which the leading-edge sample is at the south pins to the
cycle in which its segment is at the north pins, without contention:

=============================================  ======
stage                                          cycles
=============================================  ======
partition input, differences, compare, finder  4
rest of the eight-sample window                7
record FIFO and merger output register         2
crossbar skid register and arbitration         2
lookup request register                        1
bank read (request to captured data)           4
window compare and segment register            1
segment FIFO and north output register         2
total                                          23
=============================================  ======

The level-1 trigger budget allows 28 cycles. The bench measures the value
on the RTL (``FIGURE segment_latency``).

Clocking, reset and modes
-------------------------

One clock, ``clk``, comes from an off-block PLL at 80.16 MHz and enters at
the north centre of the top. Timing must hold at ss, 1.60 V, 100 C for
setup and hold, and at the fast corner for hold. The margins are 0.40 ns of
setup and 0.05 ns of hold uncertainty, and 5% on-chip variation on cells
and nets (10% on the SRAMs, whose models are typical only).

=====  =========  ===========  =============  ====================
mode   period     ``scan_en``  ``test_mode``  use
=====  =========  ===========  =============  ====================
func   12.475 ns  0            0              operation
shift  50 ns      1            1              scan shift at 20 MHz
=====  =========  ===========  =============  ====================

``rst_n`` is asserted asynchronously and released through
``whf_reset_sync``, two flops that ``test_mode`` bypasses. The released
reset is registered once more at the input of each partition in a second
``whf_reset_sync``, so the partition has a ``test_mode`` port too. Without
that bypass the partition's reset register would be a scan flop, and the
first 0 shifted through it would clear the partition in mid-shift. The
minimum reset length of 16 cycles covers both synchronizers (4 cycles), the
sample history (3 cycles) and the bank pipelines.

Every register group with a common enable (record FIFOs, integrators,
configuration registers, bank-local registers, queues and output FIFOs) is
clocked through ``whf_clock_gate``, which wraps the kit's
``sdlclkp`` with its scan enable tied to ``scan_en``. Every flop is replaced
by a scan flop after synthesis. Each partition has two chains and the top
eight: chain ``k`` runs through chain ``k mod 2`` of partition ``k / 2``,
then a lock-up latch, then an equal share of the top's own flops.

Clock tree
~~~~~~~~~~

The clock enters at the north centre of the top and reaches four kinds of
sink: the partitions' ``clk`` pins (each partition has a tree of its own
behind the pin), the top's registers, the clock gates, and the SRAM clock
pins. At the slow corner a ``clkbuf_16`` stage takes 0.35 to 0.45 ns
however short its wire. The top's ungated registers are reached through a
root buffer and six levels, about 3.4 ns at ss. A gated register has its
gate and one level behind it, about 0.8 ns more, and because the gates
sit on a tree of their own the tree builder delays the registers' tree to
the mean of the gated registers, which lands the top's registers at about
5.2 ns. The partitions' flops sit 1.85 ns behind their pins, and the pins
lie 1.8 to 2.6 mm from the clock port, six stages away, so they too land
at about 5.2 ns. Every partition port is registered on both sides and the
port budgets share the period between the two levels as if both ends were
clocked together, so the top's registers are kept level with the
partitions' flops.

The budget at ss and ff (latest rising arrival, ns), how the tree meets
it, and the measured range of run T8 on its sign-off parasitics
(``make clock-latency``, without derates):

==========================  ============  ============  ============  ============  ====================================
sink                        budget ss     T8 ss         budget ff     T8 ff         how
==========================  ============  ============  ============  ============  ====================================
partitions' ``clk`` pins    3.4           3.17 to 3.21  1.4           1.16 to 1.18  own H-tree from the port, six
                                                                                    ``clkbuf_16`` up to 1,000 um apart
partitions' flops           5.1 to 5.4    4.91 to 5.16  2.0 to 2.2    1.83 to 1.93  pin plus the view's 1.74 to 1.95 ns
                                                                                    (0.67 to 0.75 ns at ff)
top registers               5.0 to 5.7    4.72 to 5.56  1.9 to 2.3    1.71 to 2.05  level with the partitions' flops
clock gates                 3.9 to 4.9    3.79 to 4.77  1.5 to 2.0    1.38 to 1.77  0.8 to 1.2 ns ahead of their
                                                                                    registers
SRAM clock pins             5.0 to 5.4    4.74 to 5.31  1.9 to 2.2    1.77 to 1.97  one ``clkbuf_16`` at each pin, level
                                                                                    with the bank's registers
==========================  ============  ============  ============  ============  ====================================

A clock gate is clocked ahead of its registers by the gate itself and the
tree behind it, and its enable, launched from registers at the common
latency, loses that much of the period, plus 5% variation on the part of
both clock paths that is not shared. The widest enables (bank arbitration
and the level-1 queue compare, about 9.4 ns of logic at ss) leave room for
about 1.5 ns. A gate with 250 registers across the segment builder had a
tree 1.8 ns deep behind it, so gates with more than 24 registers are cloned
before the tree is built, each clone placed at the centre of its own
registers, which keeps every gate's tree to one level. The gates get a
tree of their own in clusters of up to 10 gates within 150 um. That tree
is balanced at the gates, not at their registers, so a gate whose
registers would come early gets delay buffers beside it until they reach
the ungated registers' mean.

The SRAM clock pins and the partitions' pins are taken off the clock net
before the tree is built and joined afterwards: each SRAM pin through a
buffer of its own beside the pin, fed one level above the leaf of the
nearest ungated registers, and the partitions through their H-tree.
After routing, a leaf whose registers lie far from its driver can still
break the clock slew limit (150 ps at tt): a leaf whose register clock pins
pass 145 ps on the extracted parasitics gets a twin of its driver beside
its far registers, on the same input net, or its driver moves to its
registers when none is near (three twins and one moved driver in T8). The
figures of each sink group at ss, tt and ff on the sign-off parasitics
come from ``make clock-latency`` and are recorded with each sign-off run
in runs/.

Floorplan
---------

The utilization at the floorplan counts every instance over the core area:
50% in the partition and 46% at the top, counting the SRAMs and the
partitions. With the estimates of the architecture (about 0.17 mm2 of
partition cells, 0.13 mm2 of top cells, and 479.78 x 397.5 um for each
SRAM) this gives:

===============  ========================================  ===================
level            area counted                              outline (about 2:1)
===============  ========================================  ===================
``whf_hitfind``  0.17 mm2 / 0.50 = 0.34 mm2                840 x 420 um
``whf_top``      8 x 0.1907 + 4 x 0.353 + 0.13 = 3.07 mm2  3.7 x 1.85 mm (45%)
===============  ========================================  ===================

The outlines are recomputed from the synthesized areas by the flow's
floorplan script and are fixed at RTL freeze (see below).

From south to north the top holds:

- the four partitions in one row along the south edge, in wire order, with
  channels of at most 50 um between them (4 x 840 + 3 x 50 = 3,510 um). Each
  partition's sample pins lie on its south edge, right above the die pins
  of its wires, and its hit, configuration, clock, reset and scan pins on
  its north edge;
- a south band with the port-1 read-data capture registers of the lower
  bank row;
- the lower bank row (banks 0 to 3, west to east), mirrored about x (MX) so
  that port 0 faces north into the hub;
- the hub, a horizontal band with the crossbar, the ring pointers, the
  segment builder, the readout engine, the configuration decoder, the time
  base and the port-1 address registers (the macro's ``addr1`` pins lie
  mostly on its port-0 face);
- the upper bank row (banks 4 to 7), unflipped (R0), port 0 facing south;
- a north band with the port-1 read-data capture registers of the upper
  row, the output FIFOs and the north port registers.

The bank array is centred, 4 x 479.78 + 3 x 70 = 2,129 um wide, with 60 to
80 um channels between banks and a 10 um halo. The lower channels carry
about 380 north-south wires, which 50 um channels could not hold. The SRAMs
block met1 to met4, so every north-south wire takes a channel or goes round
the array. The hit buses of ``u_hitfind_1`` and ``u_hitfind_2`` come up
through the channels between the lower banks, those of ``u_hitfind_0`` and
``u_hitfind_3`` outside the ends of the array. Channel mouths carry soft
placement blockages so that the placer does not fill them with logic.

The partition routes on met1 to met4 and has its supply pins on met4. The
top routes on met1 to met5 and joins the partitions and the SRAM supply
pins (``vccd1``, ``vssd1`` on met4) with met5 straps in macro grids. The
top is fed where the chip grid meets it, at its west and east edges. The
static IR drop is at most 1% in a partition and 2% at the top, so that the
sum stays within the 3% per rail of the specification. At 5 mW per SRAM
(an estimate, since the SRAM models are typical only) and up to about
30 mW per partition, the split holds with met5 straps at a 50 um pitch.

Read path of a bank
-------------------

Every bank has registers on both SRAM ports (address, data, selects) at
the SRAM pins, and a capture register on both read outputs, also at the
pins. The SRAM registers its inputs at the rising edge and its read data is
valid about 0.5 ns after the following falling edge (typical view), so a
capture at the next rising edge has about 5.5 ns in hand, and about 4.7 ns
after a 10% derate and the setup uncertainty. A read takes 4 cycles for
every bank and both ports: request register, bank-local address register,
SRAM edge, bank-local capture, hub return register. The specification's
limit is 6 cycles.

Port budgets
------------

The top's port budgets are the specification's: samples 5.0 ns of input
delay, fast commands and level-1 accepts 5.6 ns, segment and readout ports
6.2 ns in and out (``ro_ready`` takes the readout budget), scan ports
6.2 ns in ``func`` and 20 ns in ``shift``. All count from the mean clock
arrival at the port registers. The partition's budgets are derived from the
floorplan in its sign-off configuration: every partition port is
registered on both sides, except ``sample_in``, which comes straight from
the top's sample pins.

Partition budgets
~~~~~~~~~~~~~~~~~

A port path between the levels starts at a register in one level, crosses
the top and ends at a register in the other, within one period of
12.475 ns. We give the top's wire a fixed allowance and split the rest of
the period evenly between the two levels. The allowance comes from the
longest partition wire of the floorplan, from the north edge of
``u_hitfind_0`` round the west end of the bank array to the hub. That is
about 2 mm of repeated met3 and met4, which we allow 2.6 ns at
ss_100C_1v60. Each level then gets (12.475 - 2.6) / 2 = 4.94 ns, rounded
down to 4.9 ns, which leaves 0.075 ns of the period unassigned.

A level sees the part of a port path outside itself as an input or output
delay, the other level's 4.9 ns plus the 2.6 ns of wire, 7.5 ns in all.
Both levels count these delays from the mean clock arrival at their own
registers, so the skew between the two clock trees is not part of the
split (the top's registers are clocked level with the partitions' flops).
The margins are taken inside each level. Every path loses the 0.40 ns
setup uncertainty, and the level's own cells and nets are derated by 5%.
For a registered input, the partition's logic from the pin to its flop,
including the flop's setup time, must fit in the period less the outside
delay and the uncertainty, after the derate. For a registered output, the
flop's clock-to-output and the path to the pin must fit in the same time
after the mean clock arrival.

In ``func`` this gives the partition's pins the following budgets:

==================  ========  ========  ============================  ==============================
class               max (ns)  min (ns)  left to the partition (ns)    pins
==================  ========  ========  ============================  ==============================
samples             5.3       0.0       12.475 - 5.3 - 0.40 = 6.775   ``sample_in``
registered inputs   7.5       0.0       12.475 - 7.5 - 0.40 = 4.575   ``time_now``, ``cfg_valid``,
                                                                      ``cfg_addr``, ``cfg_data``,
                                                                      ``hit_ready``, ``scan_in``
registered outputs  7.5       0.0       12.475 - 7.5 - 0.40 = 4.575   ``hit_valid``, ``hit_data``,
                                                                      ``hit_dropped``, ``scan_out``
reset               0.0       0.0       maximum delay 4.9             ``rst_n``
==================  ========  ========  ============================  ==============================

``sample_in`` comes straight from the top's ``sample_data`` pins, whose
budget is 5.0 ns. We add 0.3 ns for the top's input buffer and the short
wire from the die edge to the partition's south edge, which gives 5.3 ns.
``rst_n`` is asynchronous and has no budget. It carries a maximum delay of
one level's share, 4.9 ns, from the port without clock latency, and no hold
check. ``scan_en`` and ``test_mode`` are given the registered inputs'
7.5 ns, but case analysis holds them in both modes (0 in ``func``, 1 in
``shift``), so no data path is timed through them.

The minimum delays are 0.0 ns both ways, so a level must hold its port
registers against a change at the mean clock arrival. In run P4 the
partition's hold repair put a ``dlygate4sd3`` in front of the input buffer
of every registered input, so these inputs reach their flop through two
cells. In ``shift`` the period is 50 ns and each level takes half of it,
25 ns of input and output delay on every port and a 25 ns maximum delay on
``rst_n``. The budgets of every pin, with its place on the partition's
edge, are listed in the partition pin table (whf_hitfind pins).

Record limit
------------

A wide window that catches a burst can hold up to 2,048 records, about
2,000 cycles of readout, while the queue behind it holds only eight
accepts. Release 1.1 adds a record limit per event (configuration register
0x053, interface specification, section Record limit). A cut event sends
at most ``L + 2`` words. Its scan still spends a cycle on each ring start
before the cut, and reads as described under Readout start points.

The limit follows the offset and width through the readout. The decoder
holds the register, the accept conversion registers it in the same cycle
as the offset and span, and the accept queue stores it with the window, so
a queue entry grows from 73 to 85 bits. The scan keeps the event's limit
beside its record count. While the count equals the limit, the scan issues
no read, cancels a request not yet granted, discards every result that
returns, skips the data-lost test and moves to the trailer. The trailer
still waits until no read is in flight, as in release 1.0, so a cut
event's late results can never be taken into the next event. At reset the
limit is 4095, which no event reaches.

The limit bounds the words an event sends, not the reads of its scan.

Readout start points
--------------------

The scan reads each ring backwards, one read a cycle, and skips every
entry newer than the window. In release 1.0 it began at the ring's newest
entry, so an event that waited behind a readout stall read every hit
written during its wait. At 0.25 hits a cycle, one accept every 600 cycles
and a stall of 1,500 cycles, each event then started later than the one
before, the events grew to whole-ring reads of about 2,100 cycles, and
accepts were lost for as long as the load went on.

Each queue entry therefore keeps the write pointers of all 32 rings from
the cycle in which it becomes ready (``tcount`` past its window end by 128
cycles). Everything written after that is newer than the window, because
128 cycles bound the delay from the pins to a ring. At a ring's start the
scan takes the writes since that point from the ring's current pointer,
begins its reads below them and starts its depth count there, so the
overwrite test and the fill count work as before. A ring whose entries are
all newer costs its start cycle only. The pointers take 6 bits a ring, 192
flops an entry and 192 more in the scan for the event being read, about
1,730 flops in all, each entry's behind its own clock gate, which opens
once per accept.

The pointer alone cannot tell a ring that took 64 writes since the start
point from one that took none. Each entry therefore also keeps a lap state
of 2 bits for every ring, set when the point is taken and updated in every
cycle after:

=====  ==========================================================
state  meaning
=====  ==========================================================
00     no marker write since the start point
01     one marker write
11     two or more marker writes
10     the ring was empty at the start point
=====  ==========================================================

A marker write is one that moves the ring's pointer on to entry 0. After
one, the ring has come round exactly when its pointer is back at or past
the start point, and after two it has in any case. At the pop the scan
takes the head's states and keeps them up to date for the event it reads.
At a ring's start it skips a ring that was empty at the start point, since
every entry it holds is newer, and a ring that has come round, which also
sets ``ring overwritten``. Both cost the start cycle only. The states take
512 flops in the queue and 64 in the scan. They change with the rings'
writes, so they sit on the free-running clock.

The marker writes are registered once in the readout (32 flops), because
the crossbar's write grant comes late in the cycle and the queue lies far
from it: unregistered, the grant reached the 512 lap-state flops through
about 3.4 ns of wire and gates, and missed setup by 0.44 ns after the clock
tree of run N4. The states therefore hold the writes up to two cycles
back, and the scan adds the last cycle's marker write wherever it reads a
state, so that the state and the pointer always describe the same writes.

A ring that was full at the start point loses its oldest start-point
entry with every write after it, while its fill count stays at 64. Reads
that stopped when their count reached the fill count therefore ended at
the last surviving entry without a flag, although the next one, held at
the start point, had been overwritten. Each ring also has a registered
flag that its last write overwrote an entry, set by a write to a full
ring and cleared whenever the ring is not full. When it is set at a
ring's start and the ring has taken writes since the start point, some
entry that the ring held then is gone, so the scan reads one entry past
the surviving ones. The overwrite test flags that read unless an older
result ends the ring first. A ring that was not full at the start point
and has just been filled by the writes since has the flag clear, and its
reads end with the entries that it held.

With the start points, 8 waiting accepts at 0.25 hits a cycle each wait
longer than a ring takes to come round (about 8,200 cycles) once a stall
lasts that long. Without the lap states every such event read whole rings,
about 2,000 cycles each, more than the 600 cycles between accepts, so the
readout never caught up after a stall of about 9,500 cycles.

An event now costs a cycle for each empty ring, a read for each entry
written between its window end and its ready point and for each entry in
its window, and about 2.2 + min(n, 7) cycles for a ring with n entries
below the window, since the scan keeps issuing reads down the ring until
the result that ends it has come back. From header to trailer at
``ro_data``, with ``ro_ready`` high, events over 32 rings of 1, 2 ... 8
entries older than the window took 102, 134, 166, 198, 230, 262, 294 and
294 cycles, against 33 for 32 empty rings (a simulation of release 1.1's
RTL outside the bench). None of it depends on how long the event waited,
also when its rings come round during the wait.

Ages and marks
--------------

Every time is an 18-bit value, so a difference of two times folds after
2^17 or 2^18 cycles. Where a time can grow old without bound, the design
keeps a flag instead. Each queue entry holds a ready flag and a flag that
its window start is 2^15 cycles old, both judged in every cycle from the
accept on, and the scan keeps the age flag of the event that it reads in
the same way. So an event that waited through a stall of any length is
still read, with ``data lost`` set, as soon as the stall ends. The time
base keeps a flag that the current mark is 2^16 cycles old or more, which
a bunch-counter reset clears. No time that a segment or an accept uses is
that old, so with the flag set both take the current mark without the
18-bit test. The scan's window compares need no flag. The sweep empties
a ring whose newest entry is more than 16 periods of 4,096 cycles old, so
two neighbors in a ring are never much more than 2^16 cycles apart, and
the entry that ends a ring lies less than 2^17 cycles below the window
start. Entries above the window are read only while the window start is
less than 2^15 cycles old.

Sizes
-----

===============  ============  ============
level            cells (plan)  ceiling
===============  ============  ============
``whf_hitfind``  16,000 at 8   32,000
``whf_top``      13,000 own    26,000
placed           about 77,000  with 8 SRAMs
===============  ============  ============

``WIRES`` is set, after the first synthesis, to the value in 6, 8 or 10
that brings the partition nearest 16,000 cells. The first synthesis in the
flow gave 14,556 cells (116,372 um2 before scan) at ``WIRES = 8``. Cells
grow with the wires, so 10 wires would give about 18,200 and 6 about
10,900, and ``WIRES`` stays at 8.

The top's own logic came to 30,427 cells at its first synthesis, 2.3 times
the estimate. The estimate left out the bank-local registers and their
clock gates (about 2,900 cells), the lookup row queues and most of the
readout engine (4,400 cells, 1,700 of them flops). The count is above the
26,000 that the limits give as a ceiling for the estimate, and within the
size check's bar of 1.5 times that figure. As placed, the two levels hold
about 95,300 cells (4 x 14,651 plus 36,744) and 8 SRAMs, against the 77,000
of the estimate. Release 1.1's record limit and readout start points
brought the top's own logic to 36,614 cells after synthesis, 34,942 of
them neither buffers nor ties. The rings' lap states and overwrite flags
bring it to 40,331 and 38,366 (synthesis of run N5), so the size check's
bar of 39,000, which counts the latter, is kept by 634 cells.

RTL freeze
----------

The RTL is frozen as of commit 7ad7d1e, the first that took both levels
to GDS. From then on an RTL change needs a reason from a report, a review
or a failing test, and that reason goes in its commit message. The synthesized areas
(after scan replacement) and the outlines that the floorplan script derives
from them are:

===============  ==========  ==========================  ===================  ===========  ===================
level            cells       area counted                core (um)            utilization  die (um)
===============  ==========  ==========================  ===================  ===========  ===================
``whf_hitfind``  14,556      0.1326 mm2                  728.64 x 364.48      49.9%        736.92 x 375.36
``whf_top``      30,427 own  2.9397 mm2 (0.3077 own)     3,575.12 x 1,789.76  45.9%        3,595.36 x 1,811.52
===============  ==========  ==========================  ===================  ===========  ===================

The top's area counts its own cells, the eight SRAMs and the four
partitions (2.632 mm2 of macros). The partition's die is 0.2766 mm2 and
the top's 6.513 mm2. The top's own cells are 17% above the plan's ceiling
comment of 26,000 and below the size check's bar of 39,000. The core is
rounded up to whole sites and rows, so the utilization lies just under
the planned 50% and 46%.

As released (run T8), the outlines are unchanged and within the locked
goals (276,610 um2 against 276,700 um2, 6,513,067 um2 against
6,514,000 um2). The partition holds 146,554 um2 of placed cells and the
top 495,949 um2 of its own; the top's layout has 96,329 instances other
than fill cells (47,172 taps and 7,165 antenna diodes among them), at 50%
of its core
by the flow's count.

Verification
------------

The reference model (``model/``) follows the interface specification at
transaction level and writes the expected results of every case in
``tests/cases``. The top bench (``tb/whf_tb.sv``) is self-checking from the
specification, with at most twelve runs that take under 40 seconds
together. The sustained workload drives all 32 wires in every cycle with
hits on all four partitions, bank conflicts, pile-up and level-1 accepts,
and prints ``FIGURE samples_per_cycle``. The run without contention prints
``FIGURE segment_latency``. A probe testbench measures each bank's read
latency from the builder's request register to the hub return register,
and shows four hit writes in one cycle.
