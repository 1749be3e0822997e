Platte-WHF floorplan note
=========================

The top is laid out in the order in which the data moves through it.
Samples enter along the south edge and go straight up into the four
partitions. Their hit records go north, past the lower bank row, into the
hub, which writes both bank rows, looks up neighbour rings, builds
segments and reads out events. Segment and readout words leave from the
north band. Every bus therefore crosses the die once from south to north,
and the widest one, 320 sample bits, is also the shortest. The die is
3,595.36 x 1,811.52 um, fixed at RTL freeze (Platte-WHF plan, section RTL
freeze).

.. image:: ../runs/whf_top_routed.png
   :width: 600

The routed top (T8), metal layers of its GDS. The partitions are at the
bottom, the two bank rows with the hub between them in the middle.

Bands
-----

From south to north, with the macro positions of the final layout (T8):

==============  ====================  ========================================================================
band            y (um)                contents
==============  ====================  ========================================================================
buffer rows     0 to 27.2             the ``sample_data`` port buffers, right above their pins
partitions      27.2 to 402.6         ``u_hitfind_0`` to ``u_hitfind_3``, west to east, about 40 um apart
south band      402.6 to 465.8        port-1 capture registers of banks 0 to 3
lower banks     465.8 to 863.3        banks 0 to 3, mirrored about x (MX) so that port 0 faces north
hub             863.3 to 1,307.6      crossbar, ring pointers, segment builder, readout engine,
                                      configuration decoder, time base, port-1 address registers
upper banks     1,307.6 to 1,705.1    banks 4 to 7, unflipped (R0), port 0 facing south
north band      1,705.1 to 1,811.5    port-1 capture registers of banks 4 to 7, output FIFOs,
                                      north port registers
==============  ====================  ========================================================================

Wire ``w`` is stored in bank ``w mod 8``, so every partition writes to
every bank, and the crossbar that sorts the records belongs between the
two rows. Both rows face the hub with port 0, which takes every write. The
port-1 address registers stay in the hub as well, because the macro's
``addr1`` pins lie mostly on its port-0 face. Only the port-1 read data is
captured in the outer bands, right at the ``dout1`` pins, and returned to
the hub one cycle later.

The bank array is centred, with its banks at x = 733.24, 1,282.94,
1,832.64 and 2,382.80 um. That gives a width of 2,129 um and channels of
69.9 to 70.4 um between the banks, with a 10 um halo round each macro.
The SRAMs block met1 to met4, so a north-south wire either takes a channel
or goes round the array. The lower channels carry the hit buses of
``u_hitfind_1`` and ``u_hitfind_2``, about 380 wires, and the buses of
``u_hitfind_0`` and ``u_hitfind_3`` go round the west and east ends of the
array. Soft placement blockages keep logic out of the channel mouths.
Global routing had no overflow and detailed routing ended with no
violations (T8).

Pins
----

==========  =====  =================================================================================
edge        layer  ports
==========  =====  =================================================================================
south       met2   ``sample_data``, each bit right below the ``sample_in`` pin of its partition
                   (x = 287.27 to 3,308.09 um)
north       met2   ``clk`` at the centre (x = 1,797.91 um); ``fcmd_*`` and ``l1a_*`` west of it;
                   ``seg_*``, ``ro_*`` and ``ro_ready`` east of it; 4.6 um pitch
west        met3   ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]`` near the middle of the
                   edge (y = 851.70 to 960.50 um), 10.88 um pitch
east        met3   ``scan_out[7:0]`` (y = 868.02 to 944.18 um)
==========  =====  =================================================================================

A partition has its 80 sample pins on its south edge and every other pin
on its north edge. Their positions are given in the partition pin table
(whf_hitfind pins).

The clock tree of T8 leaves the floorplan unchanged. The partitions'
``clk`` pins have an H-tree of their own from the clock port, with
``clkbuf_16`` repeaters up to 1,000 um apart. Each SRAM clock pin is
driven by a ``clkbuf_16`` of its own beside the macro. Clock gates with
more than 24 registers are cloned before the tree is built, and each
clone is placed among its own registers (408 gates in all).

Bank paths
----------

The bank-paths check (``make -f scripts/checks.mk bank-paths``) times each
bank flat across both levels, in ``func`` at ss_100C_1v60 with propagated
clocks, on the sign-off netlists and parasitics of run T8 (the partition's
layout in T8 is P4's).
It splits every bank into four segments. A write passes through the first
two on port 0: from the hub to the bank-local address, data and select
registers (and their clock-gate enables), then from those registers to the
SRAM inputs. A read passes through the same two on its own port and then
through the last two: from the SRAM's data outputs to the capture register,
then from the capture register to the hub's return registers. In each
segment the check reports the worst path over both ports, so the two ports
are not reported apart. The port of each worst path is given in
parentheses.

Setup slack in ns (T8):

======  =====================  ======================  ===============  =======================
bank    hub to bank registers  bank registers to SRAM  SRAM to capture  capture to hub return
======  =====================  ======================  ===============  =======================
0       1.464 (0)              9.311 (0)               3.097 (1)        6.018 (1)
1       1.889 (0)              9.248 (0)               2.678 (1)        8.234 (1)
2       2.012 (0)              9.243 (0)               3.709 (1)        7.756 (1)
3       1.262 (1)              9.255 (0)               2.810 (1)        8.377 (1)
4       1.737 (0)              9.200 (0)               3.151 (1)        8.082 (1)
5       2.310 (0)              9.298 (0)               4.089 (0)        7.449 (1)
6       2.411 (0)              9.187 (0)               3.547 (1)        9.012 (1)
7       2.028 (1)              9.404 (1)               4.519 (1)        8.851 (1)
======  =====================  ======================  ===============  =======================

Every segment of every bank meets setup and hold, and the check passes
(T8). The tightest segment is the first one. In all eight banks its
worst path starts at the segment builder's request register
(``u_builder/q_valid``), with 1.262 ns left in bank 3. The registers at
the SRAM pins leave about 9.2 ns on the way into the macro. From the SRAM
outputs the worst path is a ``dout1`` pin in every bank but bank 5, where
it is ``dout0``, and the margin is 2.68 ns (bank 1) to 4.52 ns (bank 7).
The least hold slack is 0.298 ns (bank 6, bank registers to SRAM), the
same path as sign-off's worst hold at ss. Both SRAM segments are
estimates, since the SRAM has a typical view only and is derated by 10% at
every corner.

Read latency
------------

The probe testbench (``tests/probe``) counts the cycles of every bank read
from the builder's request register to the hub's return register. It runs
on the RTL (``make probe``) and on the final netlists of both levels
(``make -f scripts/checks.mk bank-latency``, in Icarus with unit delays).
The netlist runs used the sign-off netlists of T8. The RTL is that
of the freeze at commit 7ad7d1e.

======  ===============  ===============  ===========  ===================
bank    reads, workload  reads, conflict  RTL          netlists (T8)
======  ===============  ===============  ===========  ===================
0       332              463              4 cycles     4 cycles
1       357              468              4 cycles     4 cycles
2       360              465              4 cycles     4 cycles
3       361              471              4 cycles     4 cycles
4       361              480              4 cycles     4 cycles
5       364              468              4 cycles     4 cycles
6       367              467              4 cycles     4 cycles
7       348              461              4 cycles     4 cycles
======  ===============  ===============  ===========  ===================

Every read of both runs took exactly 4 cycles on every bank, on the RTL
and on the netlists, and the read counts of the two agree. The
specification asks for equal latencies of at most 6 cycles. The longest delay from the pins to a ring
was 17 cycles in the workload run and 43 cycles in the conflict run,
against the readout engine's hold-off of 128 cycles.
