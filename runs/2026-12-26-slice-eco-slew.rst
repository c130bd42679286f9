Slice ECO: slew on detoured wires and a whole detailed route
============================================================

Runs: the two sessions of ``make slice-eco`` (``flow/scripts/slice_eco_extract.tcl`` and
then ``flow/scripts/slice_eco.tcl``), each through the flow's ``run`` target with the
recipe's variables but 4 threads instead of 8, on a copy of the routed slice of commit
e158385 (``5_3_fillcell.odb``, with ``5_route.sdc`` put back to the global route's SDC).
The ECO session ran the script of commit 57bc2af, whose comments were reworded after the
run. After it, the final stage (``do-finish do-gds``) and a sign-off run of the timing,
electrical and routing groups were run on the result. The figures before are those of the
ECO and sign-off runs of the same slice on commit e158385, at 8 threads.

Cause
-----

Slew. After the ECO of commit e158385 sign-off read 32 pins over the 320 ps limit at SS
and 10 at TT and FF. The resizer's last slew repair found 86 violations on the extracted
wires and inserted nothing, because it plans its buffers on straight Steiner wires. Two
kinds of net were left:

* A weak driver on a detoured wire, mostly SDFHx1 flops of the scatter's delay line, which
  are dont_use and can't be sized. ``u_engine/u_scatter/_1092_`` runs from
  ``delay[2][71]`` at x = 31 um to ``_2845_`` at x = 53 um round the end of staging
  SRAM 0, with 352.8 ps at the driver and 401.2 ps at the load.
* A strong driver on a long, resistive wire. ``u_engine/_2089_`` (INVx6 ``_4202_``, 18
  loads, 192 um of wire) left its driver at 62.6 ps and reached its scan-counter loads
  at up to 384.8 ps at SS and 385.3 ps at FF. The wire sets that slew, so the limit was
  missed at every corner.

Routing. The ECO took the wires off the 1,016 nets that it changed (708 had wires) and
routed them among the old wires of the rest. The router's second pass stopped with
DRT-1231 on ``u_engine/u_scatter/delay[4][40]/SE``, and after a restart on
``u_engine/g_map[1].bits[229]/SI``. Neither net was among the changed ones (each restart
still found its wire), and the nearest new or resized cells stood 1.7 and 4.2 um from the
two flops. Each restart ran in the same session, after a route that had stopped inside a
pass. The violations after the first pass grew from 87 to 175 and 249 over the three
starts, and the last route held 152 from its 4th pass to its last, 145 of them on nets
whose wires that route had changed. Each pass of this route also took about as long as a
pass of the slice's whole route (4.5 against 5.7 minutes at 8 threads), since it works
through every part of the slice.

Fix
---

After the last slew repair, the ECO reads the slew of every input pin on the parasitics it
has (extracted wires for the nets it left alone, placement estimates for the rest), and
each net with loads over 85% of the limit (272 ps) gets one buffer for those loads:

* BUFx12f at the driver when the driver's own slew is at least half that of the loads
* BUFx6f beside the load nearest the loads' centre otherwise, so that the driver sees
  one pin at the end of the long wire

The buffers are legalized with the other new cells. After legalization every signal wire
is taken off, the incremental global route renews the guides of the changed nets, and the
detailed router routes the whole slice on the guides in one run, with no restart. The
restart on DRT-1231 is gone.

Results
-------

From the ECO session::

  [INFO RSZ-0034] Found 86 slew violations.
  slice_eco: BUFx12f_ASAP7_75t_R by the driver of u_engine/u_scatter/_1092_, 2 loads up to 401.2 ps, driver 352.8 ps
  slice_eco: BUFx6f_ASAP7_75t_R by the loads of u_engine/_2089_, 11 loads up to 384.8 ps, driver 62.6 ps
  slice_eco: 48 buffers for loads over 272 ps
  slice_eco: 517 cells new or resized
  slice_eco: wires taken off 37793 nets
  [INFO DRT-0199]   Number of violations = 9904.
  [INFO DRT-0199]   Number of violations = 1238.
  [INFO DRT-0199]   Number of violations = 744.
  [INFO DRT-0199]   Number of violations = 42.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 02:13:19, elapsed time = 00:35:10, memory = 13207.30 (MB), peak = 14342.54 (MB)
  slice_eco: after, extracted parasitics, functional mode
  worst slack max -50.4
  tns max -489.7
  worst slack min 5.5

Figures by corner were read from the written database and the ECO's SPEF in a session of
their own, with the global route's SDC and ``scan_en`` held low, as in the ECO's report.

============================== ================== ================== ==================
Figure                         before the ECO     ECO of e158385     ECO of 57bc2af
============================== ================== ================== ==================
setup WNS / TNS at SS (ps)     -91.6 / -807.5     -45.3 / -408.1     -50.4 / -489.7
setup WNS at FF (ps)           +129.9             +129.7             +129.1
hold WNS at SS (ps)            +12.6              +18.7              +9.3
hold WNS at FF (ps)            -10.6              +8.8               +5.5
pins over 320 ps at SS / FF    136 / 67           32 / 10            0 / 0
cells new or resized                              469                517
detailed route violations                         152                0
stage time                                        about 34 min at 8  41.8 min at 4
                                                  threads            threads
============================== ================== ================== ==================

The stage time before is read from the times at which the two sessions' logs were last
written (13:08 and 13:42), the one after from the start and end of the two sessions
(15:03:08 to 15:44:54).

The worst setup path is the same as before (``delay[0][34]`` to the scatter lane's
``high_scaled[31]``), and none of the failing paths (the worst per endpoint) passes a new
buffer. Of its 5.1 ps loss, 3.8 ps is clock skew: the launch clock arrives 5.2 ps later
and the capture clock 1.4 ps later, since the clock nets were routed again as well. The
worst hold at FF is at the write data of ``g_buffer[1].u_staging`` from ``u_link_in``, 5.5 ps
against the repair's margin of 10 ps.

Sign-off (``signoff run signoff/shp_slice.toml --only timing,electrical,routing -j 4``, on
``6_final.odb`` of the final stage) read the result as follows:

=============================== ====================== ======================
Sign-off figure                 ECO of e158385         ECO of 57bc2af
=============================== ====================== ======================
data slew at SS / TT / FF       32 / 10 / 10 pins over 0 / 0 / 0 pins over
worst data slew at SS           402.3 ps               294.0 ps
setup at SS / TT / FF (ps)      -45.3 / +73.4 / +125.6 -50.4 / +122.7 / +174.6
hold at SS / TT / FF (ps)       +18.7 / +16.0 / +8.8   +9.3 / +14.1 / +5.5
routing rules                   0 violations           0 violations
clock slew at TT                249.8 ps, 24 pins over 257.6 ps, 21 pins over
port skew at SS                 55.7 ps                53.9 ps
=============================== ====================== ======================

Its verdict was SIGNOFF FAIL. Setup at SS (16 endpoints, -50.4 ps), clock slew and port
skew still miss, and the pending rows of data slew at every corner and of recovery at SS
now fail because nothing under them fails. Sign-off's routing rules read 0 violations on
the ECO of e158385 as well, where its router had reported 152. The run before read the
constraints of the main checkout, this one those of this branch, which carry the rst_n
budget of commit 3b3582a (hence the recovery row), so the two columns do not compare the
ECO alone.

Not run
-------

* ``make slice-eco`` as a target. The copied slice has no stamps that match this
  checkout, so the make target would have built the slice again from synthesis.
* An ECO of the slice of the current RTL and scripts. The copy was routed with the
  scripts of commit e158385.
* The rest of sign-off on the result (IR, DRC, LVS, shift, records), and the top on the
  new slice.
* A route that keeps the clock wires, which would leave the clock skew of the routed slice
  as it was. It was not tried.
