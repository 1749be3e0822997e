Bench against mutants
=====================

The first mutant run of the top (``signoff run --only mutants,coverage``)
caught 19 of 30 mutants in the general draw, against 26 needed, and 15 of
20 in control logic. Each mutant sits in one instance, and most survivors
were features that the cases exercised on a few wires only:

::

    survivor 5:  u_hitfind_1.channel[7].u_channel.sample_shifted[11] stuck at 0
    survivor 7:  u_hitfind_2.channel[4].u_fifo.write inverted (entry 3 clock gate)
    survivor 25: u_hitfind_0.channel[5].u_channel.peak_passed inverted
    survivor 17: u_readout.u_queue.entry[6].stored[16] stuck at 0

The cases now run every feature on every wire, bank, input buffer and queue
entry: pile-up trains, full-range samples with every ``k`` on every
partition, baseline steps, full record FIFOs, both lookup sides of every
bank in one row, a full accept queue with high-bit windows, a swept stale
hit on every ring and resets with every queue loaded. The model now
predicts record FIFO drops and segment FIFO overflow.

=========================  ===========  ===========
draw                       before       after
=========================  ===========  ===========
top, all                   19 of 30     28 of 30
top, control               15 of 20     20 of 20
partition, all             n/r          29 of 30
partition, control         n/r          19 of 20
bench time (ten runs)      15.4 s       19.6 s
=========================  ===========  ===========

Four survivors remain, none of which a port can show: the input buffer's
count without reset (grants go on during reset, so it empties in 4 of the
16 reset cycles), ``time_now`` without reset (it differs only in cycle 0,
which the partition's own reset still covers), the merger's output gate
held open (``hit_data`` changes only while ``hit_valid`` is low) and the
partition's reset bypass inverted (it acts only with ``test_mode`` high,
which the bench holds low, so no bench run reaches it).
