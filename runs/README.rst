Runs
====

Each row is one run of the flow that decided something. Slack is setup
slack at ss_100C_1v60 in ``func`` (flow SDC unless stated), hold is at
ff_n40C_1v95, both before the clock tree unless the stage says otherwise.
Overflow is the global-route probe's total. A record of each run that
changed the design or the scripts follows the table.

===  ===========  ==============  ========  ========  =========  ========  ===  ============================
run  level        stage reached   WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area
===  ===========  ==============  ========  ========  =========  ========  ===  ============================
P1   whf_hitfind  synthesis       n/a       n/a       n/a        n/a       n/a  14,556 cells, 116,372 um2
P2   whf_hitfind  detailed place  +3.39     0         +0.05      0         n/r  18,187 inst., 51.9% of core
P3   whf_hitfind  clock tree      +2.42     0         +0.18      n/r       n/r  110 hold buffers added
T1   whf_top      detailed place  -0.31     n/r       n/r        n/r       n/r  partition view before CTS
T2   whf_top      detailed place  +0.22     0         n/r        17,975    n/r  partitions flush south
T3   whf_top      detailed place  +0.79     0         n/r        2,588     n/r  buffer band under partitions
T4   whf_top      detailed place  +0.66     0         -0.88      0         n/r  83,928 inst., 47.9% of core
P4   whf_hitfind  GDS, sign-off   +2.207    0         +0.093     0         0    146,554 um2 of cells
T5   whf_top      GDS             -0.27     -1.07     -0.34      0         0    95,487 inst., 49.5% of core
T6   whf_top      ECO, sign-off   -0.474    -2.986    +0.039     0         0    95,633 inst., 49.5% of core
T7   whf_top      ECO, sign-off   -0.292    -2.467    +0.024     0         0    n/r (ECO redone in T7b)
T7b  whf_top      ECO, sign-off   -0.008    -0.008    +0.024     0         0    96,317 inst., 50% of core
T7d  whf_top      ECO, sign-off   -0.004    -0.005    +0.024     0         0    96,322 inst., 50% of core
T8a  whf_top      ECO, timing     -0.044    -0.044    +0.007     0         n/r  n/r (not in the flow)
T8   both         clean sign-off  +0.071    0         +0.033     0         0    96,329 inst., 50% of core
L6   whf_top 1.1  ECO, before     -6.36     -254.8    +0.02      n/r       0    692 cells added, before repair
L7   whf_top 1.1  ECO, sign-off   -0.496    n/r       +0.026     0         0    700 added, 272 removed
L9   whf_top 1.1  ECO, routing    n/r       n/r       n/r        n/r       n/r  stopped at 3,995 violations
L11  whf_top 1.1  ECO patch, DRT  n/r       n/r       n/r        n/r       7    633 cells added in the patch
L14  whf_top 1.1  ECO, timing     +0.053    0         +0.006     n/r       0    637 cells in the patch, 87 nets unrouted
L15  whf_top 1.1  ECO patch, DRT  n/r       n/r       n/r        n/r       0    671 cells and 145 diodes in the patch
L16  whf_top 1.1  ECO, sign-off   +0.021    0         +0.010     0         3    685 cells in the patch, 58 in timing
L17  whf_top 1.1  ECO, sign-off   -0.070    n/r       n/r        0         n/r  671 cells in the patch, 53 in timing
L18  whf_top 1.1  ECO, sign-off   +0.041    0         +0.009     0         0    682 added, 272 removed
N1   whf_top 1.1  global route    -1.569    -69.9     n/r        0         n/r  36,614 cells synthesized, stopped
N2   whf_top 1.1  routed          -0.466    -17.7     n/r        0         6    gates moved; final report stopped
N3   whf_top 1.1  ECO, timing     -0.32     -0.60     n/r        0         0    first timing ECO, flow's report
N3b  whf_top 1.1  ECO, sign-off   -0.173    -0.355    +0.030     0         0    after the second timing ECO
N3c  whf_top 1.1  ECO, sign-off   -0.159    -0.254    -0.022     0         n/r  after the fourth step (no DRC)
N3d  whf_top 1.1  ECO, sign-off   +0.0001   0         +0.019     0         0    after the fifth; port skew 0.666
N3e  whf_top 1.1  ECO, sign-off   +0.0002   0         +0.031     0         0    final (eco6), 57,155 placed
N4   whf_top 1.1  clock tree      -0.654    -16.8     n/r        n/r       n/r  lap states, 38,242 cells; stopped
N5   whf_top 1.1  ECO, timing     -0.326    n/r       -0.041     0         n/r  eco6, flow's report
N5a  whf_top 1.1  ECO, sign-off   -0.633    -2.957    +0.030     0         0    eco6; clock slew 1.684 ns at ss
N5b  whf_top 1.1  ECO, sign-off   +0.105    0         +0.030     0         0    eco8; flat hold -0.013 ns at ff
N5c  whf_top 1.1  ECO, sign-off   +0.106    0         +0.030     0         0    final (eco9), 64,115 placed
===  ===========  ==============  ========  ========  =========  ========  ===  ============================

n/a: not applicable at that stage. n/r: not run at that stage.
Rows P1 to T4 come from the flow at commit b612906 (``make place``, 8
threads). P4 and T6 are ``signoff run`` figures on the flow at commit
7ad7d1e (hold at ff_n40C_1v95), T7, T7b and T7d on the flow at commits
6e011e9, 7b717ac and 2fa9f42, with the clock tree of ``top_clock_tree.rst``. T8a is
``signoff run --only timing`` on a first version of the top's second ECO
in the development build. T8 is one ``make signoff SIGNOFF_ARGS=--record``
on a fresh clone of commit 7d9ed06 with an empty build folder: both levels
from the sources to GDS, ``signoff run`` at both levels (SIGNOFF PASS) and
every own check (all passed); its slack, hold and DRC columns are the
top's, and the partition's layout equals P4's. L1 to L7 are release 1.1's
ECO runs in the development build (``top_limit_eco.rst``): L6's row is
the timing of the routed patch before repair, on parasitics extracted as
sign-off extracts them, and L7's are ``signoff run`` figures (hold at
ff_n40C_1v95). L9 was stopped in its timing step's routing, and L11's DRC
is the count at which its router after antenna repair stood from its 22nd
pass until it was stopped in its 46th (flow b6a87f6, 6 threads). L14 (flow
01ad62a, 8 threads) is ``signoff run --only timing,electrical,clocks`` on
its final database, in a folder of its own; its parasitics check failed
on 87 unrouted nets, so its slacks miss those nets' wires. L15's row is
its patch step (flow 081f61f, 8 threads); the DRC column of L11, L14
and L15 is the router's own count. L15's timing step was stopped at 428
violations. L16 is ``signoff run`` on a variant built in a worktree of
its own (7 threads; its DRC column counts sign-off's ``nwell.2a``
violations), L17 ``signoff run`` on ``make eco-limit`` of commit d30e5d0
(8 threads), stopped after LVS, which found VDD in 9,838 pieces. L18 is
``make eco-limit`` and ``make signoff-limit SIGNOFF_ARGS=--record`` with
the flow of commit ff798c5 (8 threads, L17's patch), SIGNOFF OPEN. N1 to N3e are
release 1.1's top laid out afresh from its RTL (``top_release11.rst``), in
the development build at 8 threads: N1 (flow of commit 79934e0) and N2
(cc24379) give the flow's own slack after global routing, N2's DRC column
is the router's count; N3 (flows of e528c2a to ae99f15) gives the flow's
final report after the first of the top's ECO steps. N3b to N3e are
``signoff run`` figures (hold is the worst over the corners) on the
layouts after the second timing ECO (bc32bc2), the fourth step (53698e6
and eb1670d, stopped during its DRC), the fifth (7e48ba0; every check
passed but port skew) and the sixth, the final layout (dce1626). N5's row is
the flow's own report after the sixth ECO step (flow of 041f440); N5a to
N5c are ``signoff run`` figures on the sixth step's layout (in a folder of
its own), the eighth's (flow of 6783c2c) and the ninth's, the final layout
(d0c5929), the last two with ``make signoff-top SIGNOFF_ARGS=--record``. P4 was signed
off again on its own layout with the eleven bench runs of 9932fb6 (SIGNOFF
PASS, same figures). T5 is the flow's own final report, whose
hold figure is its worst over both corners. The DRC column counts the
detailed router's violations. P4 and T6 also passed the kit's KLayout deck
in ``signoff``.

Records
-------

- ``first_synthesis.rst``: cell counts and the choice of ``WIRES``, the
  pedestal loop's slack (P1).
- ``top_congestion.rst``: the top from 17,975 to 0 overflow (T1 to T4).
- ``bench_mutants.rst``: the bench from 19 to 28 of 30 mutants caught.
- ``partition_signoff.rst``: the partition to GDS and SIGNOFF PASS (P4).
- ``top_route_eco.rst``: the top to GDS, its timing ECO and its first whole
  sign-off run (T5, T6).
- ``top_clock_tree.rst``: the top's clock tree rebuilt to a latency
  budget, its sign-off runs and the misses left (T7 to T7d).
- ``top_signoff_eco.rst``: the top's ECO on parasitics extracted as
  sign-off extracts them, which closed the last setup and clock slew
  misses (T8a, T8), and the clean sign-off run (T8).
- ``top_limit_eco.rst``: release 1.1's record limit as a functional ECO on
  release 1.0's top, from the netlist comparison to sign-off (L1 to L18),
  what the bound on rerouted nets counts, and the first clean ``make
  signoff`` of both releases.
- ``top_release11.rst``: release 1.1's top laid out afresh from the
  repaired RTL, the clock gates moved towards their enables, the ECO
  steps on sign-off's kind of extraction (useful skew, repeaters, clock
  twins, the partitions' clock and the port registers brought back to the
  mean) and the sign-off runs (N1 to N3e); the layout of the lap states,
  the clock net behind a data buffer, the hold margin at the partitions'
  outputs and the sign-off of release 1.1's top (N4, N5 to N5c).

Pictures: ``whf_hitfind_placed.png`` and ``whf_top_placed.png`` (P2, T4),
cells coloured by module, drawn from the placed databases;
``whf_hitfind_routed.png`` and ``whf_top_routed.png`` (P4, T8) and
``whf_top_limit_routed.png`` (release 1.1's ECO, L18), the metal layers of
the GDS (``make pictures-routed``); ``whf_top_n3_routed.png``, the top of
the RTL before the lap states (N3e, the same script on that step's GDS);
``whf_top_n5_routed.png``, release 1.1's final top (N5c); ``whf_top_congestion.png``, the global router's
congestion map of the top on its final placement (T5).
