Top placement and congestion
============================

The first top placement (T1) read a view of the partition taken before its
clock tree. Its clock pin drove every flop unbuffered, so the view carried
4.82 ns of clock latency, and ``sample_data`` missed by 0.31 ns. The
partition's view now comes from its database after the clock tree, one
corner per session.

With the partitions flush with the south edge (T2), setup met (+0.22 ns)
but the global-route probe reported 17,975 overflows, 15,160 of them over
the partitions. The port buffers of ``sample_data`` had been placed in the
hub, so 320 nets ran north over the partitions and back. A two-row band
under the partitions now holds those buffers right under their pins (T3),
which left 2,588 overflows, 1,692 of them in the hub:

::

    met1   633221  117108  18.49%   3 / 0 / 926
    met3   706652  131967  18.67%   3 / 0 / 1110
    Total 2579125  432394  16.77%   9 / 5 / 2588

The hub logic was packed at the placer's default density into a strip half
the height of the band. A target density of 0.40, routability-driven global
placement and a 90 um north band spread it over the whole hub (T4):

::

    met1   632976  166655  26.33%   0 / 0 / 0
    met3   706726  168083  23.78%   0 / 0 / 0
    Total 2578813  490334  19.01%   0 / 0 / 0

Setup slack went from +0.79 to +0.66 ns, on the path from the crossbar's
input buffer read pointers through the bank arbitration to the builder's
row hold register (about 25 levels). That path is the first to watch after
the clock tree. Detailed routing was not run.
