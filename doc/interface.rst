Platte-WHF interface specification
==================================

Platte-WHF takes 32 drift-chamber wires of 10-bit samples on every cycle of
``clk`` (80.16 MHz, 12.475 ns), finds the hits on each wire, keeps the newest
64 hits of every wire in eight SRAM banks, sends a segment word whenever a new
hit lines up in time with the newest hit of a neighbor wire, and reads out
the hits that match a level-1 accept. This page defines everything that can
be seen at the ports of ``whf_top`` and of the hit-finder partition
``whf_hitfind``, to the bit and, where it matters, to the cycle. The
floorplan, clocking and the derivation of the sizes are in the Platte-WHF
plan.

The design has one clock and one reset. ``WIRES`` is the number of wires per
partition (8). Wire ``w`` of the top is wire ``w mod WIRES`` of partition
``w / WIRES``. All sizes below are given for ``WIRES = 8``. With another
``WIRES``, the wire count 32 becomes ``4 x WIRES`` (wire numbers,
configuration addresses ``0x000 + w`` and the last wire's missing right
neighbor), and a ring holds ``floor(256 / (WIRES / 2))`` entries (51 at
``WIRES = 10``), starting at that depth times ``w / 8``.

Cycle numbering
---------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. We call cycle 0 the cycle that begins with the second rising
edge of ``clk`` at which ``rst_n`` is high. Cycle numbers in this document
count from there, and "the sample of cycle ``c``" is the value on
``sample_data`` during cycle ``c``, captured at the rising edge that ends
cycle ``c``.

The top keeps an 18-bit time counter ``tcount``. It is 0 in cycle 0 and
counts up by one in every cycle, wrapping at 2^18. It is never cleared
except by ``rst_n``. Every time inside the design is an 18-bit value on this
scale, and a hit's time is the cycle of its leading-edge sample at the pins,
so that pipeline delays never show in a time.

Top ports
---------

======================  =====  =====  ======  =============================================
port                    dir    width  edge    function
======================  =====  =====  ======  =============================================
``clk``                 in     1      north   clock, 12.475 ns in ``func``, 50 ns in ``shift``
``rst_n``               in     1      west    reset, active low, asynchronous assertion
``test_mode``           in     1      west    bypasses both reset synchronizers (0 in ``func``)
``scan_en``             in     1      west    scan shift enable (0 in ``func``)
``scan_in``             in     8      west    scan chain inputs
``scan_out``            out    8      east    scan chain outputs
``sample_data``         in     320    south   wire ``w`` at bits ``[10w+9:10w]``, unsigned
``fcmd_valid``          in     1      north   fast-command word valid
``fcmd_data``           in     16     north   fast-command word
``l1a_valid``           in     1      north   level-1 accept
``l1a_time``            in     12     north   level-1 timestamp T
``seg_valid``           out    1      north   segment word valid (one cycle per word)
``seg_data``            out    32     north   segment word
``ro_valid``            out    1      north   readout word valid
``ro_data``             out    32     north   readout word
``ro_ready``            in     1      north   readout word taken when high with ``ro_valid``
======================  =====  =====  ======  =============================================

Every input but ``ro_ready`` is registered at the edge that owns it, and
every output comes from a register. ``ro_ready`` drives the load enable of
the ``ro_data`` register and the pop of the readout FIFO directly: a word is
taken in every cycle in which ``ro_valid`` and ``ro_ready`` are both high,
and the next word (if any) is on ``ro_data`` in the following cycle. There
is no ready on ``sample_data``, ``fcmd_*``, ``l1a_*`` or ``seg_*``: those
transfers happen whenever their valid is high (samples in every cycle).

Reset
-----

The minimum reset length is 16 cycles of ``clk`` with ``rst_n`` low. A
reset:

- empties every ring (write pointers and fill counts), every record FIFO,
  input buffer, lookup queue, segment FIFO, level-1 queue and readout FIFO,
  and abandons the event being read out;
- sets every configuration register to its reset value, the event counter
  to 0, both marks to 0, every sticky flag to 0, and ``tcount`` to 0;
- holds ``seg_valid`` and ``ro_valid`` low, and ignores samples (for hit
  finding), fast-command words, level-1 accepts and ``ro_ready``;
- loads each wire's pedestal with the wire's current sample in every cycle,
  so that tracking starts from the last samples seen.

SRAM contents are not cleared. No SRAM word is read before it has been
written since reset, because reads only follow the write pointers.

The first sample that can open a hit is the sample of cycle 0. The sample
of cycle -1 is used only as the history of cycle 0 (its first difference
and its compare), and is never a rising threshold crossing. A fast-command
word or a level-1 accept is taken from cycle 0 on. ``seg_valid`` and
``ro_valid`` stay low until the logic produces a word.

With ``test_mode`` high, ``rst_n`` reaches every register directly,
without either synchronizer, so the reset ends when ``rst_n`` rises and
cycle 0 is the cycle in which it rises. With ``scan_en`` low the design
then works as in ``func``, except that which samples around the release
can open a hit is not specified. ``test_mode`` changes only while ``rst_n``
is low.

Hit finding
-----------

Each wire has its own channel. The quantities below are defined for the
sample ``x[n]`` of cycle ``n``; ``P`` is the pedestal, an unsigned 16-bit
value with 6 fractional bits.

===========  ===============================================================
quantity     definition
===========  ===============================================================
``d1[n]``    ``x[n] - x[n-1]``, signed
``d2[n]``    ``d1[n] - d1[n-1]``, signed
``y[n]``     ``x[n] - floor(P[n-3] / 64)``, signed (11 bits)
``a[n]``     ``y[n] > thr``, with the wire's threshold ``thr`` (unsigned)
===========  ===============================================================

``P[m]`` is the pedestal after it has taken sample ``m``. For ``m <= -2``
(the samples seen during reset) ``P[m] = 64 * x[m]``. From ``m = -1`` on,
with ``X = 64 * x[m]`` and the wire's partition time constant ``k``:

- ``P[m] = P[m-1]`` when the update is frozen, and otherwise
- ``P[m] = P[m-1] + floor(X / 2^k) - floor(P[m-1] / 2^k)``.

The update for sample ``m`` is frozen when ``a[m]`` is true and fewer than
32 updates have been frozen since the last sample with ``a`` false (or since
reset). So a pulse freezes the pedestal for at most 32 samples, after which
it tracks again for as long as the wire stays above threshold, and the count
starts again at the first sample below threshold. A baseline step larger than the threshold therefore costs
at most 32 samples of tracking and can never freeze a wire for good.

Each update uses one value of ``k`` for both of its shifts. A write to
``k`` takes effect within 8 cycles, and a test that needs an exact pedestal
leaves the wire quiet for 16 cycles around such a write.

The hit finder of each wire has this state, all cleared by reset:
``open`` (a hit is being integrated), ``count`` (samples in the open hit),
``charge``, ``t0`` (the open hit's time), ``pile``, ``armed``, ``ymin``,
``seen`` (a hit was opened since ``y`` last rose above threshold) and
``above`` (the previous sample's ``a``, reset to 1). For each sample ``n``,
with ``en`` the wire's enable and ``rmin`` the rise minimum (every rule
reads the state as it was before sample ``n``):

1. ``cross = a[n] and not above``.
2. ``rise = en and armed and a[n] and d1[n] > 0 and y[n] - ymin >= rmin``.
3. ``start = rise or (en and cross and not open)``.
4. If ``open`` and ``rise``: the open hit closes with the samples before
   ``n`` (so with at most 7) and its record is sent with ``pile = 1``.
5. If ``start``: a hit opens with ``t0 = n``, ``count = 1``,
   ``charge = max(y[n], 0)`` and ``pile = rise``.
6. Otherwise, if ``open``: ``count`` grows by one and ``charge`` by
   ``max(y[n], 0)``. When ``count`` reaches 8 the hit closes and its record
   is sent, so the charge covers the eight samples ``t0`` to ``t0 + 7``.
7. ``armed`` becomes ``a[n] and not start and (armed or (pmin and
   d1[n] <= 0 and (open or seen)))``, where ``pmin`` is ``d2[n-1] < 0 and
   d2[n] > d2[n-1]`` (the second difference has passed a minimum). When
   ``armed`` rises, ``ymin = y[n]``, and while it stays high,
   ``ymin = min(ymin, y[n])``.
8. ``seen`` becomes ``a[n] and (seen or start)``, and ``above`` becomes
   ``a[n]``.

In words: a hit opens on a rising threshold crossing and integrates
``max(y, 0)`` over eight samples. Once the pulse has peaked (the second
difference has passed its minimum while ``y`` falls), the finder is armed
for as long as ``y`` stays above threshold, also after the hit has closed.
An armed finder opens a new hit when ``y`` rises again by at least
``rmin`` above the lowest ``y`` since it was armed. That new hit carries
the pile-up flag, and so does the hit it cuts short, but not a hit whose
record was already sent. A rising crossing while a hit is open is counted
into that hit, and a disabled wire opens no hit but finishes an open one.

Example with ``thr = 20``, ``rmin = 8`` and a flat pedestal of 0: the
pulse ``y = 0, 60, 140, 120, 90, 70, 71, 50, 35, 25, 15`` opens a hit at
the 60, arms at the 90, keeps ``ymin = 70`` at the 71 (a rise of 1, too
small) and sends one record with charge ``60+140+120+90+70+71+50+35 = 636``
and no pile-up flag.

The charge saturates at 8191. A record is sent in the cycle that closes
it.

Hit record (partition output)
-----------------------------

=========  ==========================================================
bits       field
=========  ==========================================================
[31]       pile-up flag
[30:25]    wire, local to the partition (0 to ``WIRES-1``)
[24:13]    time, low 12 bits (see the partition ports)
[12:0]     charge, saturating
=========  ==========================================================

Each wire has a four-entry record FIFO. A record that finds its FIFO full is
dropped, even when the merger takes a record from that FIFO in the same
cycle, and ``hit_dropped`` is high for one cycle (one pulse for all the
records dropped in one cycle). A round-robin merger takes at most one record
per cycle: it serves the non-empty FIFOs in wire order, starting after the
wire it served last (with wire 0 first after reset). Records of one wire leave in the order they were sent.

Partition ports
---------------

=================  =====  ===========  ===========================================
port               dir    width        function
=================  =====  ===========  ===========================================
``clk``            in     1            clock
``rst_n``          in     1            released reset from the top, resynchronized
``test_mode``      in     1            bypasses the partition's reset synchronizer
``scan_en``        in     1            scan shift enable
``scan_in``        in     2            scan chain inputs
``scan_out``       out    2            scan chain outputs
``sample_in``      in     10 x WIRES   wire ``w`` at ``[10w+9:10w]``
``time_now``       in     12           time stamp input
``cfg_valid``      in     1            configuration write
``cfg_addr``       in     5            configuration register
``cfg_data``       in     12           configuration value
``hit_valid``      out    1            record valid
``hit_data``       out    32           record
``hit_ready``      in     1            top can take records
``hit_dropped``    out    1            a record was dropped this cycle
=================  =====  ===========  ===========================================

Every partition port is registered inside the partition. A record's time is
the value of ``time_now`` two cycles after its leading-edge sample was on
``sample_in``. The top drives ``time_now`` with ``tcount - 2``, so the time
field holds the low 12 bits of the hit's time.

``hit_valid`` can be high in cycle ``c`` only if ``hit_ready`` was high in
cycle ``c - 2``. After the top lowers ``hit_ready`` it must therefore take
records in the next two cycles (a ready latency of 2). Every record on
``hit_valid`` is a transfer: there is no hold.

Partition configuration registers, written when ``cfg_valid`` is high:

===========================  ===============================  ===================
``cfg_addr``                 ``cfg_data``                     reset value
===========================  ===============================  ===================
``w`` (0 to ``WIRES-1``)     [11] enable, [9:0] threshold     enable 1, 40
16                           [2:0] pedestal constant ``k``    4
17                           [9:0] rise minimum ``rmin``      8
===========================  ===============================  ===================

Other addresses and bits are ignored.

Write crossbar and rings
------------------------

The top extends each record's 12-bit time against ``tcount`` to the latest
18-bit time not after the current cycle that has those low bits, and adds
the partition's first wire ``p * WIRES`` to the wire field. Each partition
stream enters a four-entry input buffer, which absorbs the ready latency.

Wire ``w`` has a ring of 64 entries in bank ``w mod 8``, at addresses
``64 * (w / 8)`` to ``64 * (w / 8) + 63``, so that neighbor wires are always
in different banks. A ring word holds the pile-up flag [31], the 18-bit time
[30:13] and the charge [12:0]; the wire is implied by the ring. Each ring has
a write pointer and a fill count (0 to 64). A write goes to the write
pointer, which then advances, and the oldest entry is overwritten once the
ring is full.

Each bank has a round-robin arbiter that grants one of the partitions whose
head record targets it, per cycle, starting after the partition it granted
last. Up to four records, one per partition, are written in one cycle when
they target different banks. This is the peak rate. The rate that the
block sustains without drops is not specified. The written records of one cycle are ordered
by partition number, and the cycles in order, which gives every accepted
write its place in one total order (the write order). Writes of one wire
keep the order in which its partition sent them. Every bank's port 0 takes
the write when there is one.

A sweep visits one ring per cycle and empties a ring (fill count 0) when its
newest entry is more than 2^16 cycles old, measured on bits [17:12] of the
time: a ring is emptied at the first visit at which ``tcount[17:12]`` minus
the newest time's bits [17:12] is 17 or more (modulo 64). So a ring is
never emptied before its newest hit is 2^16 cycles old, and always before
it is 2^16 + 2^13. No stored time can therefore alias.

When the design cannot take more records (a lookup queue is nearly full),
the arbiters grant nothing, the input
buffers fill and ``hit_ready`` falls. Records then wait in the partition
FIFOs and, when those are full, are dropped.

Segment builder
---------------

For every accepted write of wire ``w`` with time ``t``, the builder looks up
the newest entry of ring ``w-1`` (left) and of ring ``w+1`` (right). Wire 0
has no left neighbor and wire 31 no right one. A lookup sees exactly the
writes to its ring that come before its own write in the write order,
including a write in the same cycle from a lower-numbered partition, and
none after it. An empty ring never matches. The lookups of one grant cycle
wait together in per-bank queues and are read in one cycle, from each
bank's port 1 first and from port 0 when it is not writing.

The side matches when ``|t - t_n| <= window``, with ``t_n`` the neighbor's
time, the difference taken on 18 bits, and the window from 0 to 31. When
either side matches, one segment word is produced:

=========  ============================================================
bits       field
=========  ============================================================
[31:26]    wire ``w``
[25:14]    time: ``t`` minus the mark in force at ``t``, low 12 bits
[13]       left match
[12]       right match
[11:6]     left ``dt = t - t_n``, signed, 0 when the left side does not match
[5:0]      right ``dt = t - t_n``, signed, 0 when the right side does not match
=========  ============================================================

Segments leave in the write order of the hits that made them, one per cycle,
through a 16-entry FIFO. ``seg_valid`` is high for one cycle per word. A
segment that finds the FIFO full is dropped, and the next trailer flags it.

Two writes in the same cycle to neighbor wires of different partitions are
therefore not symmetric: the write of the higher partition sees the other,
and the write of the lower partition does not.

Time base and marks
-------------------

A bunch-counter reset (fast command 1) sent in cycle ``c`` makes ``c`` the
current mark and the old current mark the previous one. Both marks are 0
after reset. A time ``t`` leaves the block as the low 12 bits of ``t - m``,
where ``m`` is the mark in force at ``t``: the current mark when ``t`` is not
before it, else the previous mark. The mark in force at a time after the
latest bunch-counter reset is that reset's mark, however long ago it came.
Only these two marks are kept, so a time before both is expressed against
the previous mark. A hit sent before a bunch-counter reset and read out
after it is expressed against the event's mark (see below).

Fast commands and configuration
-------------------------------

A fast-command word carries an opcode in [15:12] and a payload in [11:0]:

======  ==========================  ==========================================
opcode  command                     action
======  ==========================  ==========================================
0       idle                        none
1       bunch-counter reset         new mark (see above)
2       event-counter reset         event counter to 0
3       configuration address       payload is the register address
4       configuration data          payload is written to the address
5-15    reserved                    none
======  ==========================  ==========================================

A configuration write is an address word followed, in the very next cycle,
by a data word. An address word that is not followed by a data word in the
next cycle (any other word, or a cycle with ``fcmd_valid`` low) is
discarded, and so is a data word that does not follow an address word. Each
discard sets the sticky ``packet discarded`` flag, which the next trailer
reports. The word that breaks a packet still acts. So a packet cut by reset
or by a gap can never misplace a later write.

Configuration registers (12-bit address, 12-bit data):

=========================  ===========================================  ==================
address                    contents                                     reset value
=========================  ===========================================  ==================
0x000 + w (w < 4 x WIRES)  wire ``w``: [11] enable, [9:0] threshold     enable 1, 40
0x040 + p (p < 4)          partition ``p``: [2:0] pedestal constant k   4
0x044                      [9:0] rise minimum (every partition)         8
0x050                      [4:0] segment window                         4
0x051                      [11:0] readout offset                        64
0x052                      [11:0] readout width                         32
0x053                      [11:0] record limit                          4095
=========================  ===========================================  ==================

Other addresses and bits are ignored. A write takes effect within 8 cycles
of its data word.

Level-1 accepts and readout
---------------------------

Each accept gets the event counter's value (13 bits), and the counter then
counts up, for every accept, also one that is lost. An event-counter reset
in the same cycle as an accept acts first, so that accept gets number 0.

An accept's T is taken as the latest time ``t_a``, not after its arrival,
that reads T against the mark in force at ``t_a``: with ``c`` the cycle of
the accept, ``t_a`` is the latest ``t <= c`` with ``(t - current mark) mod
4096 = T`` if that ``t`` is not before the current mark, and otherwise the
latest ``t`` before the current mark with ``(t - previous mark) mod 4096 =
T``. The mark so chosen is the event's mark. The event's window is
``[t_a - offset, t_a - offset + width)`` on 18 bits, with the offset and
width in force at the accept. The record limit in force at the accept is
the event's limit (see Record limit below).

Up to 8 accepts wait in a queue behind the event being read out. An accept
counts as waiting until its readout starts. An accept that finds the queue
full is lost; the next trailer sets its ``accept lost`` flag.

An event is read out only once ``tcount`` has passed the end of its window
by 128 cycles, the bound on the delay from the pins to a ring (see the
plan), so that every hit of its window has been written. From that cycle on
the event is ready, however long it then waits. A ring's newest entry in
that cycle is the ring's start point for the event: every entry written
later is newer than the window, so the scan never reads it, and the time
that an event takes does not grow with its wait. A ring that has taken as
many writes as its depth since its start point, by the cycle in which the
scan comes to it, holds no entry that the event may read, and the scan
does not read it. If the ring held an entry at the start point, that entry
has been overwritten, and the ring sets ``ring overwritten``. Its words are,
in this order:

1. a header,
2. the records of rings 0 to 31 in turn: each ring is read backwards from
   its start point, a record is sent when its time lies in the window,
   newer records are skipped, and the ring ends at its first record older
   than the window start or when the entries that the ring held at its
   start point are used up,
3. a trailer.

Readout words:

=======  =============================================================
word     bits
=======  =============================================================
header   [31] 0, [30:25] 63, [24:13] T as received, [12:0] event number
record   [31] pile-up, [30:25] wire, [24:13] time minus the event's mark (low 12 bits), [12:0] charge
trailer  [31] 1, [30:25] 63, [24:13] record count, [12] hits dropped, [11] segments dropped, [10] ring overwritten, [9] accept lost, [8] data lost, [7] packet discarded, [6] cut, [5:0] event number low 6 bits
=======  =============================================================

Wire value 63 marks headers and trailers. The trailer flags are:

- hits dropped, segments dropped, accept lost, packet discarded: sticky,
  set by any such event since the previous trailer, cleared by this one;
- ring overwritten: a ring of this event was overwritten under the scan
  (writes had reached the entry about to be read), and that ring ended
  there, or a ring that held an entry at its start point had taken as many
  writes as its depth since then when the scan came to it, and was not read;
- data lost: the window start was 2^15 or more cycles old when a ring of
  this event was about to be read (up to the cycle its first read is
  issued), so the search ended there (the rings that follow are not read).
  The same holds when the event starts, unless its record limit is 0 (see
  Record limit). The age is the true age, however long the event waited.
- cut: the event reached its record limit and its scan ended there.

Release 1.0 has no record limit, and its trailer carries the event
number's low 7 bits in [6:0]. Bit 6 became the cut flag because every other
bit is taken. The words of one event are always sent together, header
first and trailer last, and the header carries the whole event number, so
the trailer's copy is only a check on the pairing. A receiver built for
release 1.0 that compares trailer bits [6:0] with the header must compare
[5:0] instead.

The sticky flags are taken into a trailer in the cycle in which the trailer
enters the readout FIFO. A flag raised in that same cycle goes to the next
trailer.

Record limit
~~~~~~~~~~~~

An accept whose window holds a burst of hits can carry up to 2,048 records
(32 rings of 64), and while they drain the accept queue fills and later
accepts are lost. The record limit bounds the records that one event sends.
With a limit of ``L``, the event's scan runs as above until the event has
sent ``L`` records. The scan then ends. No further ring is read, no further
record of the event is sent, and the trailer follows with ``cut`` set and a
record count of ``L``. The trailer says ``cut`` whenever the count reached
the limit, even when the ``L``-th record was the last one of the window,
because the scan does not look further.

Reads of the event that are still in flight when the limit is reached are
discarded when they return. They send no record and set no flag. The
trailer follows only once every read of the event has returned, so no
read of a cut event reaches the next event. Results are judged in scan
order, so ``ring overwritten`` reports only entries read before the
``L``-th record. ``data lost`` is judged when a ring is about to be read,
which can come before the last results of the previous ring have
returned. When one of those results then brings the count to the limit,
the trailer carries both ``data lost`` and ``cut``.

With ``L = 0`` the event sends its header and trailer only. It reads no
ring, so its record count is 0, ``cut`` is set, and ``ring overwritten``
and ``data lost`` are clear. The reset value 4095 lies above the largest
possible event, so after reset no event is cut. Any limit from 2,049 on
behaves the same. A limit of 2,048 cuts only an event whose 32 rings are
full and entirely inside its window, once all 2,048 records are sent.

The limit is taken at the accept, like the offset and width, so a write to
0x053 changes nothing for events already accepted, whether they are
waiting or being read. The sticky flags are not affected by a cut. An
accept lost while a cut event is read out still counts an event number and
sets ``accept lost`` in the next trailer sent.

For example, with ``L = 3`` and a window that holds two records in ring 0
and two in ring 5, the event sends both records of ring 0 and the newest
record of ring 5 in the window, then its trailer with a record count of 3
and ``cut`` set. Rings 6 to 31 are not read.

The readout FIFO holds 16 words. Readout reads use the bank ports that
writes and lookups leave free, and after 8 cycles of waiting take port 1
ahead of the lookups, so that neither can starve.

Where requests meet
-------------------

===============================================  ==============================================================================================================
case                                             outcome
===============================================  ==============================================================================================================
two partitions' records for one bank in a cycle  one is written, round robin; the other waits in its input buffer
lookup of a ring written in the same cycle       sees the write when it comes from a lower partition, else not
lookup against a later write to its ring         does not see it (pointer taken at the lookup's write)
readout scan of a ring that is being written     entries written after the event became ready are not read, nor is a ring that came round since; an overwritten entry ends the ring and sets its flag
bank port 0: write, lookup and readout read      write first, then lookup, then readout (readout first after 8 cycles of waiting)
bank port 1: lookup and readout read             lookup first, readout after 8 cycles of waiting
level-1 accept and event-counter reset together  the counter reset acts first
level-1 accept and bunch-counter reset together  the accept is converted with the marks before the reset
bunch-counter reset and a configuration address  the address is discarded, the bunch-counter reset acts
segment FIFO full                                the new segment is dropped and flagged
readout FIFO                                     never overflows: the scan waits for room
record limit written after an accept             the event keeps the limit in force at its accept, also when the write falls in its scan
record limit reached with reads in flight        their results are discarded and set no flag
record limit reached on a ring's last record     the scan ends there and the trailer says ``cut``
reset while a cut event is read out              the event and every waiting accept are cleared, the limit returns to 4095
accept within 8 cycles of a write to 0x051-53    the event gets the old or the new value of each register written, never a mix of bits
===============================================  ==============================================================================================================
