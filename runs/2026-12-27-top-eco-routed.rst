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

The repairs resized or added 1,284 cells, 309 of them hold buffers of the general repair
and 227 slew buffers. The whole detailed route took 1 h 52 min at 10 threads and
28.8 GB at its peak, and ended with no violation after its sixth pass (pass index 5). It took 34 ps of setup
from the repaired paths, as the slice's route does (runs record Slice ECO: clock sink
buffers, useful skew and margins for the route).

SIGNOFF_TABLE

Open
----

* Setup at SS on the ring's first stations (``u_ring.g_group[1].station_0[49]``,
  -23.6 ps in the ECO's extraction) and the dealer's slot registers (-22.1 ps). The
  dealer's path from its pending count through the slot select is 844 ps of logic and
  wire at SS.
* The ECO was not run on a route of one pass, nor at another thread count.
