Top repair on the ECO's routed wires
====================================

Runs: ``make top-eco-routed`` with the stage's files of commit 21bfe6f, on the build
folder of the clean build of commit adbf722, whose stages up to the ECO were up to date,
then ``make top-gds``, ``signoff run signoff/shp_top.toml -j 14 --record``, ``make
flat-timing``, ``make port-slack PORT_SLACK_FLAT=reuse``, ``make vt-check``, ``make
utilization`` and ``make top-scan-shift`` on the result. Before it,
the stage's script ran three times with ``ROUTED_DRY_RUN=1``, which ends it before the
route, and an analysis session swapped cells on the same database without writing it.

Cause
-----

The top ECO (``top_eco.tcl``) repaired setup to +10.0 ps on placement estimates of the
nets that it changed, then took the wire off all 53,074 signal nets and routed them
again. Its extraction read -64.8 ps at SS, and no step repaired timing after that route,
so sign-off read the loss as it was. The worst path, from ``u_dealer.pending[1]`` to
``u_dealer.g_slot_register[0].slot_register[74]``, ran through eight LVT and RVT cells
(among them the buffers of two nets of 24 and 20 loads) that took 318 ps at SS.

The clock slew miss was not made by the ECO's route: the extraction of the route stage's
single pass gives the same leaf net 16.5 fF. The tree stage put the four leaf buffers of
the row clock of ``u_ingress.g_port[1].g_row[1]`` side by side at the west edge (x 0.58
um, y 146 to 147 um), beside the row clock's level 2 buffer, while the 11 sinks of
``clkbuf_4_13_0`` lie 55 um south of them (y 87.6 to 100.0 um). Their clock pins read
94.5 ps at TT in sign-off and 98.0 ps at SS on the ECO's extraction.

The data slew miss is the input of one of the ECO's own slew buffers, ``slew_buffer50018``
at (488.0, 133.5) um, on the ``cfg_enable`` broadcast, 181 um east of its driver
``place37129`` at (307.4, 142.7) um, whose own output reads 57.7 ps.

Fix
---

A stage after the ECO, ``top-eco-routed``, reads the ECO's database with the wires that
the ECO extracted from it (``top_eco_routed.tcl``, with the swap procedure in
``top_swap.tcl``):

* The cells of every path that misses 10 ps of setup at SS are swapped from LVT or RVT to
  their SLVT twins, in rounds, when each of their outputs keeps 25 ps of hold with
  ``scan_en`` free. The twins' LEF differs only in the threshold implant layers, so no
  wire moves. Flops and the slices are left as they are.
* A data load over 85% of the slew limit (272 ps) on a net whose driver's slew is under
  half of the load's gets a BUFx12f half way between the driver and the loads. Loads with
  a slow driver, and loads on a port net, are left as they are.
* A leaf clock buffer whose register sinks read over 54 ps at SS, and which stands more
  than 10 um from the centre of its loads, is moved there; where it stands near them, a
  sink buffer is added instead. Clock nets run on M4 to M7.
* Only the moved and new cells are legalized, with every other cell locked. The
  incremental global route lays the changed nets, the wire is then taken off every signal
  net, and the top is routed again on the global route's guides in up to 12 passes, as in
  the ECO, then filled and extracted.

A second session (``top_eco_swap.tcl``) swaps again, with the same bounds, on the
extracted wires of that route, and writes the database that stands in for the route
stage's. It does not route, since the swaps move no wire.

An incremental detailed route of only the changed nets was tried first, on the same
database, in place of the whole route, by an earlier version of the stage that swapped
215 cells: it gave its 10 ps bound in ns to a slack read in ps, and so swapped only on the
paths that missed. It took the wire off the 8 nets
whose pins had moved or were new. The route began with 712 violations, most of them M1 and
M2 spacing around the swapped cells' pins, left 459 after its first two passes, and
stopped at the start of the third on DRT-1231 (a pin without an access point) at
``u_dealer.g_slot_register[3].slot_register[55]`` (pin SE), a register that no step had
touched. A second try with that net's wire destroyed too began with 1,179 violations and
was stopped. The stage was then changed to the whole route.

Results
-------

From the stage's logs (``5_5_eco_routed.log`` and ``5_6_eco_swap.log``), setup at SS and
hold with the flow's SDC on the extracted wires::

  top_eco_routed: slow setup WNS   -64.8 ps TNS   -1017.8 ps, hold WNS    7.3 ps TNS      0.0 ps
  top_eco_routed: worst register clock pin slew 98.0 ps at u_ingress.g_port[1].g_row[1].row_register[114]$_DFF_P_/CLK
  top_eco_routed: 474 cells swapped to SLVT, 0 candidates held back by the hold guard of 25.0 ps
  top_eco_routed: slow setup WNS   -12.8 ps TNS     -20.1 ps, hold WNS    7.3 ps TNS      0.0 ps
  top_eco_routed: 5 buffers for data loads over 272 ps
  top_eco_routed: 2 clock drivers moved, 0 clock sink buffers, for register clock pins over 54.0 ps at SS
  top_eco_routed: wires taken off 53467 nets
  top_eco_routed: after, extracted parasitics, functional mode, 105 min in
  top_eco_routed: slow setup WNS    -9.3 ps TNS     -14.4 ps, hold WNS    4.1 ps TNS      0.0 ps
  top_eco_routed: fast setup WNS   186.8 ps TNS       0.0 ps, hold WNS    0.9 ps TNS      0.0 ps
  top_eco_routed: worst register clock pin slew 54.9 ps at u_ingress.g_port[1].g_row[1].row_register[96]$_DFF_P_/CLK
  top_eco_routed: slew violators 0, capacitance violators 0
  top_eco_swap: slow setup WNS    -5.1 ps TNS      -5.1 ps, hold WNS    4.1 ps TNS      0.0 ps
  top_eco_swap: fast setup WNS   185.3 ps TNS       0.0 ps, hold WNS    0.9 ps TNS      0.0 ps

The first pair of lines is the ECO's own extraction, before any change. The clock leaf
buffer ``clkbuf_4_13_0`` of the row clock moved 58.2 um, to the centre of its 11 sinks,
and ``clkbuf_4_15_0`` 16.0 um. The five slew buffers went on ``net34290``, ``net37296``,
``net49924``, ``net49930`` and ``net37037`` (the ``cfg_enable`` load at 415.3 ps). The
detailed route ended with 0 violations after its eighth pass (3,241 after the second,
176, 17, 4, 4, 0), in 1 h 36 min on 10 threads with a peak of 28.8 GB, and 1,043,801 um
of wire. The second session swapped 23 more cells, 497 in all.

The sign-off run of the result (``runs/signoff.csv``) ended SIGNOFF OPEN with 27 checks
passed. Against the clean build of commit adbf722:

===================================== =============================== ===============================
Check                                 Clean build of commit adbf722   With the repair on the routed top
===================================== =============================== ===============================
setup at SS                           -64.8 ps, 82 endpoints          -5.1 ps, 1 endpoint
hold at FF                            +3.2 ps                         +0.9 ps
output setup at SS                    met                             +29.8 ps
clock slew at TT                      94.5 ps on 11 pins              49.5 ps
port register skew at SS              26.3 ps                         25.4 ps
data slew                             1 pin, 415.3 ps at SS           none over, 304.7 ps at SS
static IR drop                        1.30% at 471.4 mW               1.30% at 471.5 mW
DRC, LVS, routing                     pass                            pass
flat timing, setup at SS              -64.8 ps                        -16.6 ps, the slice's own path
flat timing, hold at FF               +3.2 ps                         +0.9 ps
slice port slack problems             140                             144
SLVT share of the routed top          not read                        10.9%
===================================== =============================== ===============================

The remaining setup miss is from ``u_dealer.pending[6]`` to
``u_dealer.g_slot_register[2].slot_register[4]``: every cell of it is SLVT, it takes
861 ps at SS from the launching clock pin, 150 ps of it in the slot multiplexer's
AO221x2 into a 29.6 fF wire and the two buffers after it, and its capture clock, behind
the slot register's clock gate, arrives 87.9 ps before the launch clock. The worst hold,
+0.9 ps at FF, is the scan path from ``row_register[84]`` to ``row_register[96]`` of
``u_ingress.g_port[1].g_row[1]``, a sink of a moved clock leaf buffer. ``make
top-scan-shift`` passes on all 16 chains, and ``make vt-check`` reads 9.6% SLVT in the
placed and 10.9% in the routed top.

Open
----

* Setup at SS misses by 5.1 ps on the one endpoint above. No step of the stage can
  repair it by threshold, since its cells are all SLVT; it has not been tried by sizing,
  by moving the multiplexer's load or by the capture clock.
* Slice port slack has 144 problems against 140 before the stage. Which four are new has
  not been read; the worst are as before, the setup of ``scan_in`` at ``u_slice_0`` and of
  ``in_ready`` at ``u_slice_2`` and the hold at SS of the slices' outputs.
* Hold at FF has 0.9 ps left, against 3.2 ps before the stage.
* Data loads between 272 and 303 ps on five nets whose drivers are slow themselves
  (``_15831_``, ``_06303_``, ``_06938_``, ``_00277_`` and ``column_seed[68]``), and the
  load of the port net ``ring_in[169]`` at 293.2 ps, were left as they were. Sign-off
  reads no data slew over its limit.
* The slice is open as its own sign-off run gives it, which this stage does not touch.
