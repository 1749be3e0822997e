First synthesis and the size parameter
======================================

The first synthesis of the partition in the flow (``make synth-hitfind``,
ABC area script, kept hierarchy) at ``WIRES = 8`` gave:

::

    14556 1.16E+05 cells
    Chip area for top module '\whf_hitfind': 116371.609600
      of which used for sequential elements: 54858.864000 (47.14%)

The plan asks for the value of ``WIRES`` in 6, 8 or 10 that brings the
partition nearest 16,000 cells. Cells scale with the wires (every channel,
record FIFO and merger input is per wire), so 10 wires would give about
18,200 and 6 about 10,900. We keep ``WIRES = 8`` (1,444 cells from the
target, against about 2,200 at 10).

The top's first synthesis gave 30,427 cells of its own logic, with the
partitions as black boxes. That is 2.3 times the estimate of 13,000 and
above the 26,000 of the limits file's comment, though within the size
check's bar of 1.5 times 26,000 (``signoff run --only size``: PASS,
``synth_cells=30427``). The estimate left out the bank-local registers and
their clock gates (about 2,900 cells), the row queues of the lookups, and
the readout engine (4,400 cells with 1,700 flops for the accept queue,
scan state and output FIFO).

The pedestal loop, the one recurrence that sets the clock, had +6.70 ns of
slack at the slow corner after synthesis, +5.47 ns after placement (P2)
and +5.34 ns after the partition's clock tree (P3). Written with two
adders in series it had missed by 1.05 ns in a quick synthesis of the
unit, which is the fault the plan's carry-save form removes.
