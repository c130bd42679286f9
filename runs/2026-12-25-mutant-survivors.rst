Surviving mutants
=================

Runs: ``signoff run signoff/shp_slice.toml --only mutants -j 4`` and the same for
``shp_top``, on the benches of commits 07c663d and f4618e1 over the RTL of commit 331ea77
(the preset reset register and the egress gates without ``tready``), and again in ``make
test`` on commit 3322f28, whose egress is back as before. Both gave the survivors below.

Result
------

=========== ================= ================= =====================================
Level       All mutants       Control mutants   Survivors
=========== ================= ================= =====================================
slice       27 of 30 caught   19 of 20 caught   8, 9, 16, 106
top         28 of 30 caught   19 of 20 caught   16, 27, 108
=========== ================= ================= =====================================

Both levels pass their bars (85% and 70%). The top's stream_end test now sends two streams
of one row a slice back to back and checks that each slice's two batches leave at least
291 cycles apart, the fill spacing of the interface specification. It catches mutant 92
(bit 1 of ``start_gap + 9'd1`` stuck at 1 in slice 3), whose batches left 147 cycles
apart. The slice's random_ready test gained two rounds of small batches behind a stalled
drain, so that a fill waits on the scan alone for four cycles.

Survivors
---------

No test was written for the survivors below. Each is argued from the RTL and from probes
in scratch copies, not proved by a tool, and stays a listed weakness of the benches.

=========================================== ===============================================
Survivor                                    Reason it changes no output
=========================================== ===============================================
slice 9, top 16: D of ``shp_reset_stage``   SETN and D carry the same ``rst_n``. While it
stuck at its released value                 is low the preset holds the stage, and at
                                            every edge that samples D it is already high.
                                            Only a release inside the recovery window
                                            differs, which is a timing fault. The prover
                                            of the mutants stops at cell instances.
slice 8: the count lane's clock gate held   The idle lane moves only words whose valid
open                                        bits are clear. The specification gives the
                                            gate as a power measure with nothing to see
                                            at the ports.
slice 16: ``hist_busy[0]`` stuck at 0       A fill may start up to four cycles early
                                            after a batch of fewer than eight rows, and
                                            its first count read still comes a cycle
                                            after the scan ends. It passed the new
                                            random_ready rounds.
slice 106: scatter ``write_valid`` without  It reloads from the reduce stage at the second
reset                                       edge of a reset, and the reset register holds
                                            the internal reset for two edges at least.
                                            One-edge resets over cycles 300 to 660 of a
                                            batch all passed.
top 27: ``keep_lanes`` stuck at 0 in        The write data always carries the word's
slice 4                                     current counts (read, forwarded or zero), so
                                            writing all four lanes stores what the masked
                                            write stores. The slice bench does not catch
                                            it either.
top 108: ``!scan_reading`` stuck at 0 in    A scatter start moves by up to two cycles
slice 5                                     when the scatter frees between the scan's last
                                            histogram read and its last offset write. The
                                            specification fixes only the one-row latency
                                            and the steady period.
=========================================== ===============================================
