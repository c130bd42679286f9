Top ECO on the routed top of release 1.0
========================================

Runs: ``top_eco_extract.tcl`` and then ``top_eco.tcl`` through the flow's ``run`` target
with the recipe's variables at 10 threads, then ``do-finish`` and ``do-gds`` and
``signoff run signoff/shp_top.toml -j 10``, on a copy of the routed top of release 1.0
(commit b8cc53c) with its slice. The slice views were written again from that slice by
``top_slice_abstract.tcl`` with derated input checks (runs record Slice views without the
derates on their input checks), and the ECO and sign-off read them. The top's earlier
stages had been built on the views of release 1.0. The route stage was the release's
twelve passes, not the single pass that the flow now runs ahead of the ECO.

Cause
-----

The routed top of release 1.0 missed setup by 35.9 ps at SS (the dealer's slot registers
and the ring's first stations), output setup by 1.0 ps, hold by 10.7 ps at FF in the core
registers' counters, and data slew on 12 pins. Read through the derated views, hold at
FF was -21.2 ps with 3,061.7 ps of TNS, on paths into the slices. The ECO had never
routed a top.

Fix
---

The ECO walks the loads of the input ports and of the slices' outputs past BUF and HB
cells, so that its port hold rounds reach the endpoints behind the HB4xp67 delay cells of
the earlier stages. It routes on the route stage's 10 threads, and ``top-final`` now
takes its database, so ``make signoff`` runs it. Since the ECO takes every signal wire
off and routes the top again, the route stage now stops after its first pass.

Results
-------

From the ECO log::

  top_eco: before, extracted parasitics, functional mode, 2 min in
  top_eco: slow setup WNS   -35.9 ps TNS   -1074.1 ps, hold WNS   11.8 ps TNS      0.0 ps
  top_eco: fast setup WNS   171.8 ps TNS       0.0 ps, hold WNS  -21.2 ps TNS  -3061.7 ps
  top_eco: hold repaired, 14 port and slice buffers, worst setup 10.4 ps, worst hold 5.0 ps
  top_eco: 1284 cells new or resized
  top_eco: after legalization, changed nets on placement estimates, 5 min in
  top_eco: slow setup WNS    10.4 ps TNS       0.0 ps, hold WNS   11.8 ps TNS      0.0 ps
  top_eco: fast setup WNS   179.5 ps TNS       0.0 ps, hold WNS    5.0 ps TNS      0.0 ps
  top_eco: after, extracted parasitics, functional mode, 122 min in
  top_eco: slow setup WNS   -23.6 ps TNS    -246.9 ps, hold WNS   15.0 ps TNS      0.0 ps
  top_eco: fast setup WNS   172.2 ps TNS       0.0 ps, hold WNS    2.9 ps TNS      0.0 ps
  top_eco: detailed route violations 0

The repairs resized or added 1,284 cells, among them 309 hold buffers of the general
repair, 14 at the ports and slice outputs, 227 buffers of the slew repair and 23 beside
loads near the slew limit. The whole detailed route took 1 h 52 min at 10 threads and
28.8 GB at its peak, and ended with no violation after its sixth pass (pass index 5). It took 34 ps of setup
from the repaired paths, as the slice's route does (runs record Slice ECO: clock sink
buffers, useful skew and margins for the route).

Sign-off and flat timing on the result, against release 1.0 (whose top sign-off read the
views of release 1.0):

======================================== ====================== ======================
Figure                                   release 1.0            ECO, derated views
======================================== ====================== ======================
setup at SS                              -35.9 ps, 114 ends     -22.3 ps, 48 ends
output setup at SS                       -1.0 ps                met
hold at FF                               -10.7 ps, 86 ends      met
data slew at SS                          12 pins                1 pin (367.5 ps)
clocks, routing, DRC, LVS                pass                   pass
static IR drop, VDD / VSS                1.30%                  0.96% / 1.30%
flat setup at SS                         -47.26 ps              -47.26 ps
flat hold at FF                          -21.60 ps              -6.63 ps
flat hold TNS at FF                      -3,155.2 ps            -26.9 ps
slice port flat slack, problems          476 of 2,592           86 of 2,592
======================================== ====================== ======================

The sign-off run ended SIGNOFF FAIL with 26 checks passed. It failed on setup, on the
slew pin and on the pending rows of release 1.0 under which nothing fails any more
(output setup and hold at FF), and stayed open on the slice level, whose own run of
release 1.0 is open. Its worst setup path is the ring input ``ring_in[179]`` into
``u_ring.g_group[1].station_0[49]``, where two HB4xp67 cells of the global route stage's
45 ps ring margin take 218 ps at SS. Flat setup at SS is the slice's own path of release
1.0. Flat hold at FF now misses only inside the slices: the reset register's removal at
``u_slice_2`` (-6.6 ps), which the slice constraints set false with a written reason while
flat timing reads the top's constraints alone, and the staging SRAM input ``wd_in[23]``
(-2.0 ps), the slice's own -1.5 ps of release 1.0. Of the 86 port problems left, the
largest are the setup of the scan ports in the shift mode (``scan_in`` and ``scan_out``,
66 to 124 ps worse flat than alone), the hold of ``out_dest`` and ``out_row`` of
``u_slice_2`` (about 75 ps worse flat), and the setup of ``in_ready`` at ``u_slice_2``
(103.9 ps worse), none of which was traced.

Open
----

* Setup at SS on the ring's first stations (``u_ring.g_group[1].station_0[49]``,
  -23.6 ps in the ECO's extraction) and the dealer's slot registers (-22.1 ps). The
  dealer's path from its pending count through the slot select is 844 ps of logic and
  wire at SS.
* The ECO was not run on a route of one pass, nor at another thread count.

Ring margin at global route, tried and left out
-----------------------------------------------

The global route stage was run again from the clock tree database of release 1.0, with
the derated views and the ring inputs' hold margin at the ports' 15 ps instead of 45 ps,
at 6 threads instead of 8. The ring inputs took 755 HB4xp67 cells instead of 927, and
none was held back by setup (264 before). The stage's worst setup moved to the dealer's
slot registers of slot 2, -63.3 ps against +2.3 ps on release 1.0 (TNS -498.0 ps against
-9.5 ps), on paths that the ring cells do not touch. That swing was not traced, the ring
endpoints' own setup was not read, and no route or ECO followed, so the margin stays at
45 ps.
