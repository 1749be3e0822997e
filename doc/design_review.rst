Platte-WHF design review
========================

The plan was reviewed against the requirements by working concrete cases
through it: budgets, corners, the clock and power plans, and the design's
own hazards. Each row gives the failing case, its severity, the fix now in
the plan or the interface specification, and the test or run that covers
it. Rows R1 to R11 come from the first round on the architecture, rows S1
to S6 from a second round on the plan, and rows C1 to C8 from a review of
the rewritten clock tree (the plan's "Clock tree" section) after the
first routed top, rows L1 to L8 from a review of the record limit of
release 1.1 (interface specification, section Record limit; plan, section
Record limit), and rows A1 to A9 from a review of the readout's start
points and the flags that replace folded ages (plan, sections Readout
start points and Ages and marks). A bench run named below is one of the
twelve runs of the bench. Rows up to L8 name the runs as they stood in the
sign-off run T8 (its bench and gate-level checks); rows A1 to A9 name
release 1.1's runs, which have passed on the RTL of this tree. Runs P1 to
N5 are those of the run records (Runs).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The pedestal loop written as a shifter, two adders and two muxes takes about 13.6 ns at the slow corner with margins, against 12.475 ns, and it cannot be pipelined.
     - high
     - One carry-save row into one carry-propagate adder, ``k`` one-hot, freeze and reset-load in one mux (about 8.8 ns).
     - Slow-corner slack of the loop at the first synthesis (run P1) and after placement (P2); the partition's sign-off setup at ss (T8).
   * - R2
     - ``k`` written from 7 to 2 mid-traffic mixes two shifts, the pedestal drops by about 100 counts and the wire stays above threshold and frozen for good. A baseline step larger than the threshold does the same.
     - high
     - ``k`` travels with ``X >> k``; a freeze lasts at most 32 samples.
     - Bench run ``pedestal``: ``k`` changed mid-traffic and a baseline step, later hits found.
   * - R3
     - With the freeze two samples late, the first samples above threshold pull the pedestal up and the charge of a clean pulse comes out a third low.
     - medium
     - The pedestal takes the sample delayed to stage 3, so each update is frozen by its own sample's compare.
     - Bench run ``pedestal``: charge of a clean pulse equals the model's.
   * - R4
     - With 12-bit times, a quiet wire's old record matches a level-1 window or a neighbor hit 4,096 cycles later.
     - high
     - 18-bit times in the hub and the ring word, 18-bit differences, and a sweep that empties rings older than 2^16 cycles.
     - Bench run ``quiet``: a wire quiet for more than 2^16 + 2^13 cycles, then an accept and a neighbor hit at the aliased time.
   * - R5
     - Clearing the counter at a bunch-counter reset makes a neighbor pair across the reset 1,074 cycles apart, so the segment is lost.
     - medium
     - The counter is never cleared; a reset records a mark, and times leave the block relative to a mark.
     - Bench run ``times``.
   * - R6
     - In scan shift the partition's reset register is a scan flop, and the first 0 shifted through it clears the partition mid-shift.
     - high
     - The partition has a ``test_mode`` port and its reset register is a ``whf_reset_sync`` bypassed by it.
     - Scan shift simulation through every chain of the final netlists (T8).
   * - R7
     - With ready registered in the partition, a two-entry input buffer loses a record when a bank conflict holds the head for three cycles.
     - high
     - Ready latency of 2 in the interface, and a four-entry input buffer per partition.
     - Bench run ``conflict``; the probe testbench's four-writes measurement.
   * - R8
     - A configuration packet cut by reset leaves its data word to be taken as a new header, which then writes a wrong register.
     - medium
     - Address and data words carry their own opcodes; an address must be followed by data in the next cycle, and every break discards and flags the packet.
     - Bench runs ``config`` and ``reset``.
   * - R9
     - A second pulse that rises on the first one's tail after the eighth sample never gets a record.
     - medium
     - The finder stays armed after a hit closes for as long as ``y`` is above threshold.
     - Bench run ``pileup``: pairs 8 to 12 samples apart.
   * - R10
     - The port-1 address registers were planned on the wrong face of the SRAM, and 50 um channels between banks cannot hold the north-south buses.
     - medium
     - Port-1 address registers in the hub, only read-data capture in the outer bands, 60 to 80 um bank channels, buses of partitions 0 and 3 round the array ends.
     - Global route of the top without overflow (T4, T8), congestion map in runs/ (T5).
   * - R11
     - A registered ``ro_ready`` sends a word twice or halves the readout rate.
     - medium
     - ``ro_ready`` drives the output register's load enable and the FIFO pop directly.
     - Bench run ``readout``: ``ro_ready`` toggling every cycle.
   * - S1
     - An accept just after a bunch-counter reset, converted by the mark that its window reaches back to, lands thousands of cycles too early.
     - high
     - The mark is chosen by ``T`` itself: the latest time not after the accept that reads ``T`` against the mark then in force; the offset is subtracted on 18 bits.
     - Bench run ``times``.
   * - S2
     - With a short trigger latency the readout scan starts before the hits of its window have reached the rings, and the trailer reports no loss.
     - high
     - An event is held until the time counter has passed its window end by 128 cycles, the bound on the delay from the pins to a ring.
     - Bench runs ``nocontention`` and ``workload`` (accepts right behind their hits); the probe testbench reports the longest delay.
   * - S3
     - One count of noise on a pulse tail re-arms the finder and splits one hit into two, both flagged.
     - medium
     - A re-armed rise must exceed a programmable rise minimum (reset value 8) above the lowest ``y`` since arming, and arming needs a falling ``y`` after the second-difference minimum.
     - Bench run ``pileup``: the noisy-tail example gives one record with charge 636.
   * - S4
     - A readout stall longer than the sweep age deletes requested hits without a flag, and after 2^18 cycles new hits fall into the old window.
     - medium
     - Before each ring, an event whose window start is 2^15 cycles old ends its search and sets ``data lost`` in its trailer.
     - Bench run ``readout``: a stall of more than 2^15 cycles.
   * - S5
     - A hit from before a bunch-counter reset, read out after it, leaves with a time against the new mark while its header gives ``T`` against the old one.
     - medium
     - Record times of an event are expressed against the event's mark; segment times against the mark in force at the hit.
     - Bench run ``times``.
   * - S6
     - A ninth waiting accept has no defined outcome, and event numbers slip against the other ASICs.
     - medium
     - Every accept is numbered on arrival, a lost one too; the trailer flags a lost accept; an event-counter reset in the cycle of an accept acts first.
     - Bench run ``readout``.
   * - C1
     - A clock gate is clocked ahead of its registers by the gate and the tree behind it, and the gates and the registers sit on trees that split at the port, so with 5% variation on the unshared depth an enable launched at 5.5 ns into a gate at 3.3 ns loses 2.6 ns at ss, more than the widest enables (about 9.4 ns of logic) can give.
     - high
     - Gates with more than 24 registers are cloned so that each gate's tree is one level deep, and delay buffers beside every early gate bring its registers to the ungated registers' mean (gated registers 5.02 to 5.73 ns at ss after the tree, against 4.10 to 6.26 ns before). The enables are timed and repaired after cloning, with the clones' shared enable nets repaired first.
     - Top sign-off setup in both modes at ss, and flat timing across both levels (T8).
   * - C2
     - The top's port budgets count from the mean clock arrival at the port registers, about 5 ns after the clock pin at ss, so an output budget of 6.2 ns measured from the clock pin leaves nothing.
     - high
     - None in the design. The budgets count from the mean arrival as the sign-off's port checks do, and the integration notes give the latency that the block presents at ss, tt and ff, which the chip's clock tree must match at the neighbouring registers.
     - Sign-off port budgets and port skew at every corner; the latency table in the integration notes (``make clock-latency``), both on T8.
   * - C3
     - Partition flops at 5.1 to 5.4 ns against top registers at 4.6 to 5.5 ns leave up to 1.3 ns of skew and variation outside both levels' budgets, and top-to-partition hold needs up to 1.35 ns of path delay at ss.
     - medium
     - The top's registers are kept level with the partitions' flops (both means about 5.2 ns at ss), and hold is repaired on the real latencies.
     - Flat timing across both levels in both modes, setup at ss and hold at ss and ff (T8).
   * - C4
     - The SRAM clock pins are fed from the ungated registers' tree while the bank's address and data registers are gated, so the two can differ by up to 0.8 ns and hold at the SRAM inputs fails.
     - medium
     - The gated registers are brought to the ungated mean (C1), and each SRAM pin's buffer is fed one level above the nearest ungated leaf, which lands it with the registers (within 0.4 ns at ss after the tree).
     - The bank-paths check (write and read paths of every bank) and sign-off hold at ss and ff (T8).
   * - C5
     - The lock-up latch where a chain leaves a partition is clocked from the top's tree; with the top's registers later than the partition's last scan flop its hold needs about 1 ns.
     - medium
     - None in the tree. The latch closes at the rising edge that launches the partition's bit, so its hold is a same-edge check like any other, repaired with the rest and checked in ``shift`` at both corners.
     - Sign-off hold in ``shift`` at ss and ff, and the scan shift simulation of all eight chains on the final netlists (T8).
   * - C6
     - A window of 0.9 ns across the top's registers needs up to 1.46 ns of delay on short paths at ss and up to 0.95 ns on scan hops.
     - medium
     - The window is narrowed by the gate delays (C1); short paths and scan hops get hold buffers from the repair at every stage.
     - Sign-off hold in both modes at ss and ff (T8).
   * - C7
     - Clock gates cloned after synthesis and scan cannot be matched one to one in the equivalence check.
     - low
     - The clones keep the gate's inputs, so each register's clock function is unchanged; the sign-off equivalence check compares the synthesized netlist with the final one.
     - Sign-off equivalence on the T8 netlist.
   * - C8
     - The plan's latency floor did not follow from its own stage count, and its gate window did not match its registers' window.
     - low
     - The plan now derives the registers' latency from the tree's levels and the tree builder's delay to the gated registers, and gives the measured figures.
     - The plan's clock tree table, from ``make clock-latency`` on the T8 sign-off parasitics.
   * - L1
     - A cut event's reads still in flight return after the next event has started counting from 0, and land in it as extra or shifted records.
     - high
     - The trailer is sent only once no read of the event is in flight, as in release 1.0, so a cut event's results are discarded before the next event starts. The specification and the plan say so.
     - Bench run ``limit``: a burst of accepts cut at a limit of 4, one behind the other, and events cut at 2, 3 and 5 followed by uncut ones; the bench checks every event's records against its own accept.
   * - L2
     - A flag found by a read issued before the cut but judged after it (ring overwritten, data lost) has no stated outcome.
     - medium
     - Results are judged in scan order, so ``ring overwritten`` covers only entries read before the limit-th record. ``data lost`` is judged when a ring is about to be read, which can precede the last results of the ring before it, so a trailer can carry both ``data lost`` and ``cut``.
     - Model unit tests (cut before any data-lost test, limit 0 without data lost). Not covered: a case where the cut and ``data lost`` or an overwrite meet within one ring's reads in flight, which the model cannot place in time.
   * - L3
     - The limit bounds the words of an event but not its reads: rings full of hits newer than the window still cost one read per entry, so events after a long stall stay slow and are never cut.
     - medium
     - The readout's start points (row A7): an event reads no entry written after it became ready, so its reads no longer grow with its wait. The limit still bounds words, not reads.
     - Bench run ``readout`` (its last part, see row A7).
   * - L4
     - Which trailer reports an accept lost near the end of a cut event is not tied to a cycle.
     - medium
     - The specification gives the cycle: the sticky flags go into the trailer in the cycle in which it enters the readout FIFO, and a flag raised in that cycle goes to the next one.
     - Bench run ``limit``: the ninth accept behind a stalled cut event is lost and the cut trailer carries both ``accept lost`` and ``cut``.
   * - L5
     - With a limit of 0 the trailer flag list says data lost is judged when the event starts, and the limit section says it is clear.
     - low
     - The flag list now excepts a limit of 0, which reads no ring and judges no data loss.
     - Model unit test of a limit of 0 with an old window.
   * - L6
     - The reason given for the 6-bit event number in the trailer was wrong (lost accepts use numbers, and finished events can wait in the FIFO), and a release 1.0 receiver comparing [6:0] fails from event 64 on.
     - low
     - The reason is now that an event's words are always sent together and the header carries the whole number. The specification and the integration notes tell a receiver to compare [5:0].
     - Bench run ``limit``: events past 63 with the limit at 4095, whose trailer bit 6 is 0; every run compares the trailer's [5:0].
   * - L7
     - An accept within 8 cycles of a write to 0x051 to 0x053 has no stated outcome.
     - low
     - A row in "Where requests meet": the event gets the old or the new value of each register written, never a mix of bits.
     - Bench run ``limit``: writes between an accept and its readout; the bench takes either value for an accept within 8 cycles of a write.
   * - L8
     - The plan left the new flops out of scan and called the clock tree unchanged.
     - low
     - The plan now says that every new flop is a scan flop stitched into the chain of its region, and that the new flops are new sinks of existing leaf nets.
     - Scan shift simulation of all eight chains and sign-off's frozen clock tree check on the ECO's layout.
   * - A1
     - The first ring start point is taken before a late hit of the window reaches its ring, so the scan never reads that hit.
     - high
     - The point is taken in the cycle the event becomes ready, ``tcount`` past the window end by 128 cycles, which bounds the delay from the pins to a ring (about 63 cycles in the worst case of the plan). An entry written later has a time after the window end.
     - Bench runs ``nocontention``, ``workload`` and ``readout`` (accepts right behind their hits); the probe testbench reports the longest delay from the pins to a ring.
   * - A2
     - Writes between the start point and the ring's scan move the overwrite test's reference: an entry counted from the current newest entry is deeper than the scan thinks.
     - high
     - The scan starts its depth count at the number of writes since the start point, taken from the ring's current pointer, so the depth of every read is counted from the current newest entry as before, and the fill count of the ring bounds the reads as before.
     - Bench run ``readout`` (a full ring read back while a neighbor is written every 12 cycles).
   * - A3
     - A ring written 64 times or more between the start point and the scan has a pointer that has come round, and the writes since the point count modulo 64. The scan then reads up to 64 entries written after the start point, so a wait of some 8,000 cycles at 0.25 hits a cycle makes every queued event cost about 2,000 cycles, and the readout does not recover after a stall of 9,500 cycles.
     - high
     - Each queue entry and the scan keep a 2-bit lap state per ring (empty at the start point, or none, one, two or more writes onto entry 0 since). The scan skips a ring that was empty or has come round, and the latter sets ``ring overwritten``.
     - Bench run ``readout`` (its last parts: k = 20 to 130 writes to each ring after a waiting event's start points, rings that held entries and come round while their event waits or is read out, and a stall of 13,500 cycles under the load of A7), and the bench at ``WIRES = 10`` (k = 0 to 110, the event's time the same for every k).
   * - A4
     - The sweep empties a ring between the start point and the scan, and a later write makes its fill count smaller than the writes since the point.
     - low
     - A ring whose fill count is not above the writes since the point is skipped. A ring is swept only when its newest entry is more than 2^16 cycles old, so either every entry of the ring lies before the window, or the window start is over 2^15 cycles old and the event ends with ``data lost``.
     - None beyond the data-lost cases of run ``aging``.
   * - A5
     - An event that waited more than 2^17 cycles looks as if its window lay in the future, and one that waited 2^18 cycles matches hits that are 2^18 cycles newer than its window.
     - high
     - Ready and the window start's 2^15 age are flags judged in every cycle from the accept on, in the queue and in the scan, and a ring whose first read waits for room is judged again up to that read.
     - Bench run ``aging`` (a stall past 2^18 cycles with hits 2^18 cycles newer than the window, and six events that wait between 2^17 and 2^18 cycles).
   * - A6
     - A bunch-counter mark 2^17 cycles old or more folds in the 18-bit tests of the segment compare and of the accept conversion, which then take the previous mark.
     - medium
     - The time base flags a mark 2^16 cycles old or more, and both units take the current mark while the flag is set.
     - Bench run ``aging`` (a segment 2^17 + 2,011 cycles after the only mark, and an accept 2^18 + 100 cycles after it).
   * - A7
     - After one legal stall the readout never catches up at a load that it sustained before.
     - high
     - The start points make an event's cost independent of its wait.
     - Bench run ``readout`` (its last part: 0.25 hits a cycle, an accept every 600 cycles and a stall of 1,500 cycles, after which no accept is lost).
   * - A8
     - The points cost about 1,730 flops and a 192-bit head multiplexer, and the lap states 576 flops on the free-running clock and a 64-bit head multiplexer.
     - low
     - Each entry's points sit behind their own clock gate, which opens once per accept. The lap states use one marker per ring, so that 2 bits hold them, and the marker writes are registered once near the crossbar, so that the late write grant does not reach the queue. The top's cell count after synthesis stays within the size check's bar (38,366 of 39,000).
     - Run records: synthesis of the top (N1, N2, N5), and N4's clock tree (-0.44 ns on a lap state before the markers were registered).
   * - A9
     - A ring that was full at the start point and has since taken fewer writes than its depth has lost its oldest start-point entries, but its fill count stays at 64, so the reads end at the last surviving entry without ``ring overwritten`` even when the window reaches below it.
     - high
     - Each ring keeps a registered flag that its last write overwrote an entry. With the flag set and writes since the start point, the scan reads one entry past the surviving ones, and the overwrite test flags that read unless an older result ends the ring first.
     - The load bench (``make bench-load``: the top at ``WIRES = 8`` with stalls of 9,500 and 9,800 cycles and at ``WIRES = 10`` with 8,000, under the load of A7), whose second and third runs fail without the flag.
