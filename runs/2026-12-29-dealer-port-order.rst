Port order behind a stop of the slices
======================================

Runs: ``tb/run_benches.sh top`` at six, seven and eight slices, and single runs of the
built benches with other seeds, on scratch copies of commit 7b90673 in which line 282 of
``rtl/shp_dealer.sv`` reads ``end else if (accept[0]) begin`` instead of ``accept[1]``,
with the bench of commit 7b90673 and with the new one. Then ``make bench-top mutants-top
coverage-top`` with ``SIGNOFF_JOBS=8`` on the new bench. The scratch copies are not
committed, and the RTL is unchanged.

The fault
---------

In a cycle that accepts a beat on port 1 alone, the dealer marks the new beat as the
younger one if port 0 keeps rows after that cycle's deal, and as the older one otherwise.
The changed line never takes that branch, so the order of the two port registers keeps
its old value. The outcome differs only when the old value has port 1 ahead while port 0
keeps rows. That needs port 1's previous beat to be older than port 0's, its rest moved
into the holding register, and the dealer stopped in the cycle in which port 1 takes its
next beat. The next deal then gives port 1's new rows to the slices that port 0's older
rows should have, against the interface specification (section Ingress), under which the
*k*-th kept row goes to slice *k* mod ``NUM_SLICES``. The bench's scoreboard follows that
rule and fails on an egress row that does not match.

The dealer stops only while a slice's link is full, and in the traces of these runs that
happened at batch boundaries. With the bench of commit 7b90673 the mutant passed every run of ``make
bench-top``. With seeds 1 to 40, ``backpressure`` caught it with seeds 17 and 27 only,
and ``workload``, ``stall10``, ``dest_count``, ``same_key``, ``stream_end`` and
``reset_traffic`` with none. A probe on the dealer alone, which ran both versions side by
side on 30,000 random sequences of 60 cycles with the slices always ready, found no
difference, nor on 100,000 sequences of 40 cycles with one stop of 3 to 12 cycles. With
a stop drawn at random in each cycle it found differences, and in the shortest, of seven
cycles, the dealer stops, deals for one cycle and stops again.

The new test
------------

``backpressure`` now ends with a phase of its own (``test_port_order`` in the bench, also
run alone as ``+test=port_order``). After 300 idle cycles, so that no slice is still
spacing its fills, it sends a stream of full beats, 2,304 rows on port 0 and 2,305 on
port 1 at six slices. Port 1 starts it with one beat alone and both ports then wait one
cycle. The four slices of that beat therefore start their batches two cycles ahead of the
others, and at each batch boundary of the stream they resume two cycles earlier. The
dealer deals for one cycle between the two resumptions and stops again. Port 0 pauses
from ten rows before each batch boundary until port 1 has been held for three cycles, so
that port 1's beat is the older one while the slices stop. After the one cycle of dealing,
port 1 takes a new beat while port 0's beat still waits, and the scoreboard checks the
slice of every row. Below eight slices the run fails unless port 1, held for three cycles
or more, took its next beat while a beat of port 0 accepted after its own last one waited.
In seed 2 at six slices the phase prints::

    port order: 2 stops with port 0 paused, 2 beats of port 1 taken behind a younger beat of port 0

Results
-------

=================================== ======================== ========================
Run                                 Bench of commit 7b90673  New bench
=================================== ======================== ========================
``make bench-top``, correct RTL     12 runs pass             12 runs pass, 7.0 s
``make bench-top``, mutant          12 runs pass             ``backpressure`` fails
``backpressure`` seeds 1 to 40, six  correct RTL passes 40,   correct RTL passes 40,
slices                              mutant caught by 2       mutant caught by 40
``backpressure`` seeds 1 to 12,     not run                  correct RTL passes 12,
seven slices                                                 mutant caught by 12
``backpressure`` seed 2, eight      not run                  both pass
slices
=================================== ======================== ========================

The mutant fails with ``BENCH FAIL egress mismatch on m0 lane 3 row 1337`` at six slices.
All twelve runs pass at seven and at eight slices on the correct RTL. In ``make
bench-top`` sign-off read 16 of 16 bench items passed, with the same figures as before
(5.278 rows per cycle, 5.277 with stalls, 291 batch cycles, latencies 3 and 2). Its own
mutant draw is unchanged: 29 of 30 caught and 19 of 20 control mutants caught (1 proved
equivalent), with survivors 16 and 109 as listed in the record Reset tests and the
surviving mutants. Coverage read 671 of 672 lines and 324 of 325 branches.

Not caught, and not run
-----------------------

At eight slices the mutant passes the new phase. There is no holding register, and every
advancing cycle deals both port registers whole, so port 1's register cannot empty while
port 0 keeps rows that are younger. The changed branch then leaves the order as the
correct one would wherever it reaches a deal. This is argued from the RTL and was not
proved.

Sign-off's gate-level simulation was not run on the new bench, because it needs the
synthesized and the final netlists and the build folder of this machine held neither.
