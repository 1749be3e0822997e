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

Test mode through a reset
-------------------------

The partition's reset bypass inverted (mutant 107 of the partition's
control draw, ``test_mode ? ~rst_n_in : second_stage`` in
``u_reset_sync``) changes nothing while ``test_mode`` is low, and every
case held it low. With ``test_mode`` high it keeps the partition out of
reset while ``rst_n`` is low and in reset once it rises, so a single run in
test mode shows it.

The new case ``testmode`` holds ``test_mode`` high from the start through
the first reset, then resets once with it low and once more with it high.
Each of the three epochs writes a readout offset and width of 128, fires
wire w in cycle 100 + 3 w and reads the 32 records back, and every wire but
0 gives a segment with a left match. The run takes 3,250 cycles (0.3 s).
The stimulus word now carries ``test_mode`` in bit 367, so ``repeat`` has
15 bits, which splits three long steps of ``quiet`` and changes no other
case.

The interface specification says only that ``test_mode`` bypasses both
reset synchronizers and is 0 in ``func``. We take the smallest reading of
that: ``rst_n`` reaches every register directly, so cycle 0 is the cycle in
which ``rst_n`` rises, two cycles earlier than in ``func``, and the design
otherwise works as in ``func``. Record and segment times in test mode
therefore count from that earlier cycle 0. The specification does not say
which samples around the release reach the hit finders. In a scratch run the
RTL found hits on the samples of cycles -2 and -1, because the partitions
leave reset together with the top. The case keeps the samples steady from
cycle -4 to 3, and the model stops the generator on a case that doesn't.
Until the specification has a sentence on test mode, this case rests on the
reading above.

On a scratch copy of the RTL with the bypass inverted in ``u_hitfind_0``,
the ten other runs pass and ``testmode`` fails in both test-mode epochs,
with the records of wires 0 to 7 and the segments of wires 1 to 8
missing::

    testmode       FAIL   0.46 s  cycles 3250
        ERROR bench cycle 416 (cycle 399): readout word 2 is 100f8467, expected 000c8467 under mask ffffffff (line 2)
        ERROR bench cycle 486 (cycle 469): readout word 26 is fe030000, expected fe040000 under mask ffffffff (line 34)
        ERROR bench cycle 2850 (cycle 399): readout word 62 is 100f8467, expected 000c8467 under mask ffffffff (line 70)

``signoff run --only bench,mutants`` at both levels, with the eleven runs:

::

    107,control,caught,test=testmode,"rtl/whf_reset_sync.v:23: u_reset_sync.rst_n_in inverted in 'test_mode ? rst_n_in : second_stage', ..."

=========================  ===========  ===========
draw                       before       after
=========================  ===========  ===========
top, all                   28 of 30     28 of 30
top, control               20 of 20     20 of 20
partition, all             29 of 30     29 of 30
partition, control         19 of 20     20 of 20
bench runs                 10           11
=========================  ===========  ===========

Three survivors remain, and no run within the specification can show them:

==============================  ==============================================================
survivor                        why no run shows it
==============================  ==============================================================
input buffer ``count`` without  While ``rst_n`` is low the bank arbiters keep granting the
reset (top, partition 2)        buffer's head and the other buffers are empty, so the count
                                falls by one per cycle and is 0 after at most 4 of the 16
                                reset cycles the specification requires, also in test mode.
``time_now`` without reset      It differs only in cycle 0 (``0xfff`` against ``0xffe``). In
(top)                           ``func`` the partitions are still in reset then, and in test
                                mode only a hit on the sample of cycle -2 reads it (a scratch
                                run showed that record's time change), which the
                                specification does not define.
merger output gate held open    The output register then loads zeros instead of holding, so
(partition)                     ``hit_data`` differs only while ``hit_valid`` is low. The top
                                takes ``hit_data`` only with ``hit_valid``, and the
                                specification defines the record only then.
==============================  ==============================================================

Not run: gate-level simulation of ``testmode`` in the sign-off
(``gatesim``) and coverage. A Verilator run of ``testmode``, ``reset`` and
``nocontention`` with the partition's final netlist in the top RTL passed,
also from three random starts.
