Partition to GDS and its sign-off
=================================

The partition went from synthesis to GDS in one run of ``make
abstract-hitfind`` (16 minutes at 8 threads), with the scan chains stitched
after global placement, the clock tree, antenna repair after global routing
and the timing views written from the routed database, one corner a
session (P4). The first whole ``signoff run`` failed only on its record
check, since no figures had been recorded yet. Run again with ``--record``,
then a third time without it, it gave:

::

    PASS  slack        39 of 39 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS whf_hitfind: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

==========================  ===============  ===============  ===============
figure                      ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==========================  ===============  ===============  ===============
setup, func                 +2.207 ns        +3.428 ns        +3.841 ns
hold, func                  +0.538 ns        +0.210 ns        +0.093 ns
setup, shift                +16.998 ns       +20.755 ns       +22.291 ns
hold, shift                 +0.538 ns        +0.210 ns        +0.093 ns
==========================  ===============  ===============  ===============

Both modes have a TNS of 0. The worst setup path in ``func`` is the
``hit_ready`` input budget (7.5 ns outside the partition). Routing left 0
violations, 0 antenna violations and 0 opens, and the kit's KLayout deck
reported no marker (density was not checked by the tool). The static IR
drop is 0.0076% on VDD and 0.0071% on VSS, with the supply applied on all
26 and 27 met4 pin shapes, as the top's macro grid feeds them. Power on the
workload at the typical corner is 14.0 mW. The 11,756 timed endpoints
include 1,542 under the four exceptions (scan enable and reset).

Between placement and routing the func setup slack in the flow went from
+3.39 ns (P2) to +1.41 ns at detailed placement and +0.31 ns at global
route. The worst path in the flow is the ``scan_en`` input to the clock
gates, which the flow times at the func period with ``scan_en`` free so
that repair fixes hold on the shift paths; ``signoff`` holds ``scan_en``
by case analysis, and that path does not exist in either sign-off mode.

Not run here: the density rules of the deck (left out by the tool).
