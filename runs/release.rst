Release 1.0
===========

Release 1.0 is the design of run T8: the flow at commit 7d9ed06, built
from a fresh clone with an empty build folder by one ``make signoff
SIGNOFF_ARGS=--record`` (``runs/top_signoff_eco.rst``), then judged with
the release bars at both levels on that build, each run with an
``--out`` of its own:

::

    signoff run signoff/whf_hitfind.toml --release --out build/signoff/release/whf_hitfind -j 4
    signoff run signoff/whf_top.toml --release --out build/signoff/release/whf_top -j 6

Verdicts (the last line of each run):

::

    SIGNOFF PASS whf_hitfind: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS whf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both report files give the verdict PASS with the release bars on and no
check left out. The figures of both runs equal those of the clean run
(``runs/signoff.csv``, which the ``record`` check compared within 2%):

==========================  ===============  ===============
figure                      ``whf_hitfind``  ``whf_top``
==========================  ===============  ===============
setup slack, ns             +2.2069          +0.071246
hold slack, ns              +0.093472        +0.033219
power, mW                   13.993           152.78
cell area, um2              146,554          495,949
die area, um2               276,610          6,513,067
timed endpoints             11,756           33,161
==========================  ===============  ===============

The lock check is not applicable in a clone without the locked files
beside it; in the working checkout, ``signoff run --only lock`` passes at
both levels. Nothing is listed in ``signoff/pending``. No ``[[fault]]`` of
the project's own is configured, so the release's fault check had none to
plant.

Not run for the release: a second full build (the release bars judged
the clean run's build as it stood), and anything of the chip around the
block (see the integration notes, section Estimates and what was not run).
