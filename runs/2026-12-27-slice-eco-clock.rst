Slice ECO: clock sink buffers, useful skew and margins for the route
====================================================================

Runs: the slice ECO (``slice_eco_extract.tcl`` and then ``slice_eco.tcl``) through the
flow's ``run`` target at 4 threads, followed by ``do-finish do-gds`` and ``signoff run
signoff/shp_slice.toml -j 4``, on copies of the routed slice of release 1.0 (its
``5_3_fillcell.odb``, the route stage's database). The first run carried the clock steps
and margins below without the last hold repair. The second carried the script as
committed. The top was not built on either slice, and the slice views were not written
from them.

Cause
-----

The slice's sign-off run of release 1.0 was open on four counts, each traced on its
routed database:

* Setup, -47.3 ps at SS on 14 endpoints. The paths run from the drain's buffer flag
  through eleven logic stages and two long wires into the scatter's staging address and
  reading registers. The paths that start at those registers, into the staging SRAM's
  address, had 247 to 460 ps to spare. Before its route the ECO had repaired the worst
  path to -17.5 ps, and the whole detailed route took 30 ps from it.
* Clock slew, 62.3 ps at TT on 7 pins. Drain queue 0's registers at x = 108 to 113 um
  hang on leaf nets whose BUFx24 drivers stand at x = 140 um, east of the output SRAM
  column (x = 120.3 to 137.1 um), so the leaf wire runs round the column's south end. At
  SS the same pins read 64 to 65 ps, and four of drain queue 1's 57.6 to 63.3 ps.
* Hold, -1.5 ps at FF into a staging SRAM input. The ECO repaired the SRAM inputs to its
  margin of 10 ps before the route.
* Data slew on 3 pins at SS, at the input of one of the ECO's own slew buffers.

Fix
---

``slice_eco_clock.tcl`` runs ahead of the ECO's repairs on the extracted wires:

* Each leaf net with register clock pins over 54 ps at SS (90% of the limit) gets a BUFx4
  at the centre of those pins, which then carries the long wire alone. Five nets of drain
  queues 0 and 1, 15 pins.
* A register whose input misses the ECO's setup margin of 20 ps is clocked later by one
  BUFx4 for each 25 ps it needs, in front of its clock pin, where its own output paths
  keep 20 ps after the delay. One group of pins a leaf net. 14 buffers on 10 groups, 2 or
  3 on each staging address register. 9 endpoints had no room at their outputs.

``slice_eco.tcl`` then repairs setup to 20 ps instead of 0, the SRAM inputs' hold to
20 ps instead of 10 (``slice_sram_hold.tcl``), and the data and scan inputs of the
registers on the new clock buffers to 30 ps with BUFx2 delay buffers, as far as their
setup slack allows. The first run left hold at -17.2 ps after legalization. The slew
buffers go in after the hold repairs and had made those paths faster, so a hold repair
now follows them. After it, hold stood at +10.0 ps before and after legalization.

Results
-------

From the second run's ECO log::

  slice_eco: 5 clock sink buffers for register clock pins over 54.0 ps at SS
  slice_eco: 14 clock delay buffers on 10 groups of registers, 9 setup endpoints without room at their outputs
  slice_eco: 81 delay buffers at the inputs of 35 registers on new clock buffers
  slice_eco: repaired, changed nets on placement estimates, functional mode
  worst slack max -16.1
  worst slack min 10.0
  slice_eco: after, extracted parasitics, functional mode
  worst slack max -16.6
  tns max -32.7
  worst slack min 7.9

========================================= ==================== ==================== ====================
Sign-off figure                           release 1.0          first run            second run
========================================= ==================== ==================== ====================
setup at SS                               -47.3 ps, 14 ends    -34.8 ps, 2 ends     -16.6 ps, 2 ends
hold at FF                                -1.5 ps, 1 end       -9.5 ps, 6 ends      +7.9 ps
hold at TT                                met                  -3.5 ps, 1 end       met
clock slew at TT                          62.3 ps, 7 pins      met                  met
data slew at SS                           3 pins               1 pin (357.3 ps)     1 pin (324.1 ps)
detailed route violations                 0                    0                    0
========================================= ==================== ==================== ====================

The second run's sign-off ended SIGNOFF FAIL with 24 checks passed. Besides setup and the
one slew pin, it failed only on the pending rows of release 1.0 under which nothing fails
any more (hold at FF, clock slew at TT, data slew at TT and FF) and on the record, whose
setup figure moved by more than its tolerance. Static IR drop, DRC, LVS, routing, the
benches, gate-level simulation and mutants passed. Hold is the worst of all corners.

In the first run the worst setup path was the clock gate enable of the counting lane
(``u_count/u_lane_gate/u_icg/ENA``), +2.1 ps on release 1.0 and -34.8 ps after the ECO's
route. The gate is clocked at 116.8 ps at SS, against about 330 ps for the registers, and
its enable comes 43 um from an OR2x6. The hold misses were the drain queue registers on
the new clock buffers (-9.5 ps at ``g_queue[0].entry[133]/SI``), whose clock nets stood on
placement estimates until the route. The second run gave their inputs 30 ps.

Open after the second run
-------------------------

* ``u_scatter/u_lane/high_scaled[31]`` (-16.6 ps at SS in the ECO's own extraction). Its
  output paths have 38 ps, so no delay buffer could go in front of its clock pin.
* The counting lane's clock gate enable (-16.0 ps). A gate high in the tree takes its
  enable's setup from an early clock, which the ECO does not change.
* Data slew at ``slew_buffer14952/A``, 324.1 ps at SS against 320 ps, the input of one of
  the ECO's own slew buffers on a wire that the route laid after the repairs.
* The whole detailed route still moves the repaired paths by up to 30 ps.
