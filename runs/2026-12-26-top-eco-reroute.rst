Top ECO: slew buffers and a whole detailed route
================================================

Runs: the two sessions of ``make top-eco`` (``flow/scripts/top_eco_extract.tcl`` and then
``flow/scripts/top_eco.tcl``), each through the flow's ``run`` target with the recipe's
variables but 4 threads instead of 14, on a copy of the routed top of commit 6d355f0
(``5_3_fillcell.odb`` with the slice views of its build, which come from an older
abstract of the slice). This is the copy of the runs record Top ECO after routing. The
ECO session ran a copy of the script of commit 20b7ac1 that stops after ``global_route
-end_incremental`` and counts the guides of every net in place of the detailed route.
Its comments were reworded after the run. The detailed route, the fill, the written
database, ``make top-final`` and sign-off were not run, so the ECO has still not routed
a top.

The extraction session was started as follows, and the ECO session the same way with
``RUN_SCRIPT`` set to the trial copy and ``RUN_LOG_NAME_STEM=5_4_eco``::

  nice -n 10 make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/shp_top/config.mk \
    WORK_HOME=$PWD/build/shp_top NUM_CORES=4 \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*' \
    TOP_SLICE_VIEWS=$PWD/build/shp_top/slice_abstract DETAILED_ROUTE_END_ITERATION=12 \
    RUN_SCRIPT=$PWD/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run

Cause
-----

Routing. The ECO of commit 0be696f took the wires off the nets that it changed and
routed only those. Each pass of the detailed router took 38 to 39 minutes at 6 threads,
since it works through the whole top, and the third pass stopped with DRT-1231 on pins of
two nets that the ECO had not touched. The final stage therefore still read the route
stage's database, and ``make signoff`` did not run the ECO. The slice's ECO had stopped
the same way and now routes the whole slice again (runs record Slice ECO: slew on
detoured wires and a whole detailed route).

Slew. After the last slew repair, 15 nets still had loads over 85% of the 320 ps limit,
the worst at 332.8 ps. Every one of these loads is a slice input:

* ``cfg_seed`` and ``cfg_dest_count`` of ``u_slice_2`` and ``u_slice_5``, on the
  ``column_seed`` and ``column_dest_count`` nets of column 2, each driven by an INVx2
* ``scan_in`` of ``u_slice_2``, ``u_slice_4`` and ``u_slice_5``, driven by the
  ``scan_out`` of the slice before it in the chain

The slice views carry no slew limit on their pins, so neither the resizer nor the ECO's
count of slew violators sees these loads.

Constraints. The ECO wrote ``5_4_eco.sdc`` with ``scan_en`` held low, and make copies it
over ``5_route.sdc``, which the final stage reads. The other stages leave ``scan_en``
free.

Fix
---

After the last ``repair_design`` the ECO reads the slew of every input pin, with
``scan_en`` free, and gives each net with loads over 272 ps one buffer for those loads,
as the slice's ECO does: a BUFx12f at the driver when the driver's own slew is at least
half that of the loads, and a BUFx6f beside the load nearest the loads' centre otherwise.
Pins of the clock network are left out, since a buffer there would move the latency that
the tree stage balanced. The second setup repair follows and sees the new buffers.

After legalization the ECO reports the timing, takes the wire off every signal net and
closes the incremental global route, which gives new guides to the nets that changed. The
detailed router then routes the whole top in one run on the guides in the database. The
restart on DRT-1231 is gone. The SDC is written with ``scan_en`` free.

Commit 96f98af made ``top-final`` follow ``top-eco``, so that ``make signoff`` would run
the ECO with ``TOP_ECO_THREADS`` at 14, the route stage's count. Commit 1954b73 took that
back. The top's own route in the clean build of commit 4956e37 was killed by the kernel at
48.9 GB in its tenth pass, an ECO route at 14 threads risks the same, and the two routes
of the top together would not fit in one session's ``make signoff``. The ECO stays a
target of its own until its route has run on a top.

Results
-------

From the ECO session::

  top_eco: before, extracted parasitics, functional mode, 2 min in
  top_eco: slow setup WNS   -52.4 ps TNS   -4021.5 ps, hold WNS    5.6 ps TNS      0.0 ps
  top_eco: fast setup WNS   183.8 ps TNS       0.0 ps, hold WNS   -8.8 ps TNS   -319.4 ps
  [INFO RSZ-0038] Inserted 349 buffers in 243 nets.
  top_eco: setup repaired, worst setup -6.3 ps
  top_eco: hold repaired, 1088 port and slice buffers, worst setup -6.3 ps, worst hold 5.0 ps
  [INFO RSZ-0034] Found 13 slew violations.
  [INFO RSZ-0038] Inserted 1 buffers in 13 nets.
  top_eco: BUFx12f_ASAP7_75t_R by the driver of column_seed[84], 2 loads up to 332.8 ps, driver 253.0 ps
  top_eco: BUFx12f_ASAP7_75t_R by the driver of slice_scan_in[16], 1 loads up to 309.9 ps, driver 186.4 ps
  top_eco: 15 buffers for loads over 272 ps, 0 clock pins over it left to the tree
  top_eco: setup repaired again, worst setup -1.3 ps, worst hold 5.0 ps
  top_eco: 2155 cells new or resized
  top_eco: after legalization, changed nets on placement estimates, 11 min in
  top_eco: slow setup WNS    -1.3 ps TNS      -1.3 ps, hold WNS   10.3 ps TNS      0.0 ps
  top_eco: fast setup WNS   185.4 ps TNS       0.0 ps, hold WNS    5.0 ps TNS      0.0 ps
  top_eco: slew violators 0, capacitance violators 0
  top_eco: wires taken off 62639 nets
  [INFO GRT-0009] rerouting 2820 nets.
  Total          9561270         78292            0.82%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 51094 um
  trial: signal nets with two or more pins 64285, guides 618414, nets without guides 0

The repairs repeated the log of the earlier ECO's last session line for line, the
second setup repair after the slew buffers included (258 cells resized, 8 pin swaps and
3 buffers). All 15 slew buffers went at the driver. The timing after legalization rests on the extracted wires
of the nets that the repairs left alone and on placement estimates of the rest, which
were not estimated again after legalization moved the new cells.

============================== ================== ==================== ====================
Figure                         before             ECO of 0be696f,      ECO of 20b7ac1,
                                                  after legalization   after legalization
============================== ================== ==================== ====================
setup WNS / TNS at SS (ps)     -52.4 / -4,021.5   -1.3 / -1.3          -1.3 / -1.3
setup WNS at FF (ps)           +183.8             +185.4               +185.4
hold WNS at SS (ps)            +5.6               +10.3                +10.3
hold WNS / TNS at FF (ps)      -8.8 / -319.4      +5.0 / 0             +5.0 / 0
slew / capacitance violators   39 / 0             0 / 0                0 / 0
slew buffers                                                           15
cells new or resized                              2,140                2,155
wires taken off                                   2,244                62,639
nets given new guides                             2,790                2,820
global route overflow                             0                    0
detailed route                                    stopped on DRT-1231  not run
============================== ================== ==================== ====================

The column of 0be696f is that of the runs record Top ECO after routing. The worst setup
path still ends at ``slot_register[107]`` of the dealer's slot 2, the only endpoint under
0 ps, and the worst hold at FF is at ``u_slice_5/in_row[44]``, 5.0 ps against the
repair's margin of 5 ps.

The congestion report of the incremental route counts only the 2,820 rerouted nets
(78,292 of 9,561,270 resources). It does not show how their new guides share the grid
with the guides of the other nets, which only the detailed route will tell. Every signal
net of two or more pins had guides in the database when the session stopped.

The extraction took about 1 minute (15:58:40 to 15:59:35) and the ECO session up to the
end of the global route 11.5 minutes (16:00:03 to 16:11:33), both at 4 threads. The
top's route stage took 67 minutes at 14 threads on the top of commit 7963dc0 (runs record
Top hold repair at global route), and a whole route of the ECO can be expected to take
about as long, but that was not measured.

Not run
-------

* The ECO's detailed route, its fill, the written database and SDC, and the extracted
  figures after them. Whether the whole route ends without violations, and whether
  DRT-1231 comes back on the pins that stopped the earlier route, is not known.
* ``make top-eco`` as a target. The copied top has no stamps of the stages before it, so
  the make target would have built the top again from synthesis.
* ``make top-final`` and sign-off on the result. Whether sign-off judges slew at the
  slice inputs that took the 15 buffers was not checked.
* A top of the current scripts and slice. The copy was routed on an older abstract of the
  slice, with the global route stage of commit 6d355f0.
