Build flow
==========

Both levels are built with OpenROAD-flow-scripts on its ASAP7 platform, from
``$FLOW_HOME`` (``/opt/orfs/flow`` unless set). The project's Makefile calls the flow's
own Makefile with the configuration of each level (``flow/shp_slice/config.mk`` and
``flow/shp_top/config.mk``) and hooks the project's Tcl scripts from ``flow/scripts``
into its stages. The results of each level are in ``build/shp_slice`` and
``build/shp_top``, in the flow's layout (``results/asap7/<level>/base``), and
``build/`` may be a link to a folder elsewhere, so that results survive a new checkout.

A stage runs again only when the content of its inputs changes. Its stamp under
``stamps/`` holds a hash of the stage's files, the stamp of the stage before it, the tool
versions and the command-line variables, with the checkout's own path taken out, so
that a checkout at another path finds its results. A setting such as ``SIGNOFF_JOBS`` or
``SIGNOFF_RECORD`` therefore goes in the environment when stages built by an earlier
command are to be kept, since on the command line it changes every stage's hash and the
levels are built again from synthesis. The tables below list the project's files that
each stage hashes besides the stamp before it.

Tests and CI
------------

``make test`` is the test command. ``make ci`` adds the flow through the slice's
placement and the top's floorplan, and ``.ci/run`` runs ``make test`` beside ``make
floorplan-check early TOP_SLICE_STAGE=place``, as two make processes, so that no stage of
the flow gets a share of a job server.

===================== =====================================================================
Target                Contents
===================== =====================================================================
``model-check``       known-answer tests of the reference model (``model/test_model.py``)
``bench-slice``       ``signoff run signoff/shp_slice.toml --only lock,design,bench``
``bench-top``         the same for the top
``bench-slices-7-8``  the top testbench at seven and eight slices (``tb/run_benches.sh``)
``mutants-slice``     sign-off's mutants of the slice, ``mutants-top`` those of the top
``coverage-slice``    sign-off's line and branch coverage of all bench runs of the slice,
                      ``coverage-top`` of the top
``reset-x``           four-state reset simulation of the top in Icarus
                      (``scripts/reset_x.sh``)
``test``              all of the above
``floorplan-check``   the slice through placement and ``scripts/check_floorplan.tcl``
``early``             ``signoff run --early`` on the placed slice and on the top's floorplan
``ci``                ``test``, ``floorplan-check`` and ``early`` in series
===================== =====================================================================

Sign-off runs take ``SIGNOFF_JOBS`` jobs (4 unless set) and write their results under
``build/signoff``, each run into a folder of its own. CI takes the top's slice abstract
from the placed slice (``TOP_SLICE_STAGE=place``), since the slice's clock tree stage
takes hours. Other runs take it from the slice's clock tree.

Slice
-----

=================== ======================================== ==================================================
Target              Stage                                    Project files hashed
=================== ======================================== ==================================================
``slice-synth``     Yosys with ``read_slang``, modules kept  ``config.mk``, the slice's SDCs and budget file,
                                                             ``designs/shp_slice.json`` and the RTL it lists
``slice-floorplan`` outline, SRAMs, pins, scan flops, taps,  ``flow/shp_slice.pins``, ``slice_floorplan.tcl``,
                    supply grid                              ``slice_pins.tcl``, ``slice_scan.tcl``,
                                                             ``slice_tapcell.tcl``, ``slice_pdn.tcl``
``slice-place``     placement and repair                     ``slice_checks.tcl``, ``slice_timing.tcl``,
                                                             ``slice_place_repair.tcl``
``slice-cts``       clock tree, scan chains, repair on       ``cts.mk``, ``slice_cts_setup.tcl``,
                    global-route parasitics                  ``slice_scan_chains.tcl``, ``slice_cts_repair.tcl``,
                                                             ``slice_grt_setup.tcl``, ``slice_clock_leaves.tcl``,
                                                             ``slice_clock_balance.tcl``, ``slice_clock_skew.tcl``, ``slice_sram_hold.tcl``,
                                                             ``slice_hold_report.tcl``
``slice-grt``       global route                             ``route.mk``, ``slice_grt_setup.tcl``,
                                                             ``slice_route_grt.tcl``
``slice-route``     detailed route and fill                  ``route.mk``
``slice-eco``       repair on extracted parasitics and a     ``slice_eco_extract.tcl``, ``slice_eco.tcl``,
                    whole detailed route                     ``slice_eco_clock.tcl`` and the scripts of the
                                                             tree stage that it sources
``slice-final``     final report and GDS                     ``route.mk``
``slice-views``     LEF and Liberty of the routed slice      as ``top-abstract``
=================== ======================================== ==================================================

The scripts are in ``flow/scripts``. The tree stage sizes the clock gates to ICGx4, takes
the SRAM clock pins off the tree builder's net and hangs them on branches of their own,
as it does the port registers, moves registers off leaf buffers across an SRAM column
(``slice_clock_sinks.tcl``), and stitches the four scan chains on the built tree by clock
leaf (``slice_scan_chains.tcl``). Its repair works on global-route parasitics, so the
global route stage runs without a repair of its own. Global and detailed routing run on
eight threads, the stages before them on four. The ECO reads the routed and filled
database (``5_3_fillcell.odb``) and writes ``5_route.odb``, so the final stage takes its
result. Its first session extracts the routed wires. The second gives a buffer of its own
to register clock pins over 54 ps of slew at SS, clocks later by delay buffers the
registers whose inputs miss a setup margin of 20 ps while their outputs have room
(``slice_eco_clock.tcl``), and repairs slew, setup to 20 ps, hold at the SRAM pins to
20 ps and the other hold to 10 ps on the extracted wires, with 30 ps at the inputs of the
registers on the new clock buffers. It buffers the loads that are still near the slew
limit on their routed detours, repairs the hold that those buffers take, and routes every
signal net again on the incremental global route's guides. ``slice-views`` writes the routed slice's LEF and its
Liberty for each corner, in a session a corner, for the top's sign-off.

Top
---

================== ======================================== ==================================================
Target             Stage                                    Project files hashed
================== ======================================== ==================================================
``top-abstract``   slice LEF and Liberty (slow, fast,       ``top_slice_abstract.tcl``, ``view_input_checks.tcl``,
                   typical), one session a corner, input    the slice database and SPEF, the slice's SDC and
                   checks derated                           budget file
``top-synth``      Yosys with the slices as black boxes,    ``config.mk``, the top's SDCs, ``top_scan_swap.tcl``,
                   scan flops swapped in                    the slice views, the RTL
``top-floorplan``  outline, slices, pins, supply grid,      ``flow/shp_top.pins``, ``top_floorplan.tcl``,
                   pins moved clear of the straps,          ``top_pdn.tcl``, ``top_pins_clear.tcl``,
                   ``top_checks.tcl`` and                   ``top_checks.tcl``,
                   ``check_top_floorplan.tcl``              ``scripts/check_top_floorplan.tcl``
``top-place``      placement with station fences, picture   ``top_place.tcl``, ``top_place_repair.tcl``,
                   and floorplan check                      ``top_report.tcl``, ``top_image.tcl``
``top-cts``        slice latency, the top's own scan        ``top_cts_setup.tcl``, ``top_scan_chains.tcl``,
                   chains, the slices' clock trunk, clock   ``top_clock_latency.tcl``, ``top_slice_latency.tcl``,
                   tree, balance and repair                 ``top_slice_clock.tcl``, ``top_clock_skew.tcl``,
                                                            ``top_cts_repair.tcl``, ``top_hold_cells.tcl``,
                                                            ``top_timing.tcl``, the slice's chain record
``top-grt``        global route, setup and hold repair      ``top_grt_setup.tcl``, ``top_hold_cells.tcl``,
                                                            ``top_grt_report.tcl``, ``top_timing.tcl``,
                                                            ``top_clock_latency.tcl``
``top-route``      first pass of the detailed route, fill   ``config.mk``, ``top_route_end.tcl``
``top-eco``        repair on extracted parasitics and a     ``top_eco_extract.tcl``, ``top_eco.tcl``
                   whole detailed route
``top-eco-routed`` repair on the extracted wires of that    ``top_eco_routed.tcl``, ``top_eco_swap.tcl``,
                   route, a whole detailed route and        ``top_swap.tcl``
                   threshold swaps on its wires
``top-final``      extraction at each corner and the final  ``top_final_rc.tcl``, ``top_final_report.tcl``,
                   report (``top_timing_final.rpt``)        ``top_timing.tcl``, ``top_clock_latency.tcl``
``top-gds``        GDS with the slice GDS merged            the slice GDS (``TOP_SLICE_GDS``)
================== ======================================== ==================================================

The top's slice abstract is written from a slice with its clock tree, since without the
tree the slice's ``clk`` pin carries the whole clock net. A fresh checkout therefore
builds the slice's clock tree first, and the slice's database is copied on first use,
so that the slice's own reruns do not move the top. A routed slice is named once with
``TOP_SLICE_ODB``, and its SPEF beside it is read too. It then stays the source of the
abstract, as the file ``source`` beside the views records.

The tree stage writes the slice's mean clock arrival at its registers for each corner
(``shp_slice_slow.latency`` and ``shp_slice_fast.latency`` beside the views), stitches
the top's own chains by location on the placed top, and hangs the slices on a trunk of
their own from the ``clk`` port, which is balanced against the top's tree after the tree
alone. The tree stage's repair builds the hold delay of the input ports from HB4xp67
delay cells to a margin of 10 ps, and leaves the rest of its hold repair to the flow.
The global route stage repairs setup and then hold with delay cells in four groups of
endpoints, each to its own margin: the input ports to 15 ps and the ring inputs to 45 ps
with HB4xp67, then the paths from the slices' outputs to 20 ps and every register data
pin and slice input to 10 ps with BUFx2. One HB4xp67 gives about three times the delay of
a BUFx2 at FF in 1.4 times its width, so the ingress pins at the west edge take a third
of the cells. Slew is repaired with a margin of 20%, and again after the hold repair. The
detailed router runs on 10 threads, since at 14 it was stopped by the kernel at 48.9 GB.
Its route serves the ECO's extraction only, so it stops after its first pass, which lays
every net with violations left, and there is no antenna repair, since the kit has no
antenna rules. The ECO reads the routed and filled database and the
extracted wires, repairs slew, setup and hold with the slice views' input checks, and
routes every signal net again on the incremental global route's guides, on the route
stage's 10 threads. The repair on the routed top then reads the ECO's database with the
wires that the ECO extracted from it. It swaps the cells of the setup paths that miss
10 ps at SS to their SLVT twins, which differ from them only in their threshold layers, so
that no wire moves, as long as each cell's outputs keep 25 ps of hold. It moves a clock
leaf buffer that stands more than 10 um from its sinks to their centre when they read
over 54 ps at SS, and puts a buffer half way along a long data wire whose load reads over
85% of the slew limit. The incremental global route lays the changed nets, clock nets on
M4 to M7, and the top is routed again on its guides, as in the ECO. A second session
swaps again on the extracted wires of that route, in place, and writes the database that
stands in for the route stage's, so ``top-final`` takes it. ``top-gds`` needs the routed
slice's GDS.

Sign-off and the project's checks
---------------------------------

``make signoff`` builds both levels from a clean checkout to GDS, runs the sign-off
command on each and then the project's own checks. Each step runs even when one before it
fails, and the target fails if any did. The steps are ``slice-views``, then ``signoff run
signoff/shp_slice.toml`` and ``slice-scan-shift`` beside ``top-abstract`` on the routed
slice and ``top-gds``, then ``signoff run signoff/shp_top.toml`` on 14 jobs,
``top-scan-shift``, ``vt-check``, ``flat-timing``, ``port-slack`` on the flat run just made
(``PORT_SLACK_FLAT=reuse``) and ``utilization``. The steps after
``top-gds`` run only when the top was built, since their make dependencies would start a
failed stage again. ``SIGNOFF_RECORD=--record`` renews ``runs/signoff.csv`` from the two
sign-off runs. On a clean clone of commit 7963dc0 it took 5 h 50 min on 15 cores (runs
record Top hold repair at global route). On a clean clone of commit 4956e37 the slice
reached its views in 1 h 53 min and the top's route failed 4 h 11 min in (runs record
Clean build of commit 4956e37). The clean build of release 1.0 took 6 h 4 min in two
starts, of which the slice's views took 1 h 33 min, the top's detailed route 1 h 37 min
and the top's sign-off run 60 min (runs record Clean build of release 1.0).

===================== ======================================================================
Target                Check
===================== ======================================================================
``slice-scan-shift``  random data shifted through every chain of the routed slice's
                      ``6_final.odb`` in a gate-level simulation (``scripts/scan_shift.sh``)
``top-scan-shift``    the same through all 16 chains of the routed top and its slices, in
                      Verilator (``scripts/top_scan_shift.sh``)
``vt-check``          SLVT share of both levels, placed and routed (``scripts/check_vt_share.tcl``)
``flat-timing``       the top timed flat in ``sta``, each slice as its own netlist and
                      parasitics, from both levels' sign-off runs
``port-slack``        the slack of every slice port flat against the slice alone
``utilization``       cells and macros over the core of both routed databases, a report
                      that fails only when it can't measure
``sram-depth``        logic stages into every SRAM pin in a quick synthesis of the RTL,
                      ``sram-depth-routed`` in the routed slice of a sign-off run
``ir-sources``        the feed points of both levels' static IR analysis, written into
                      ``signoff/``
===================== ======================================================================

``flat-timing`` and ``port-slack`` read the sign-off runs named by ``FLAT_TOP_RUN`` and
``FLAT_SLICE_RUN`` (``build/signoff/shp_top`` and ``build/signoff/shp_slice`` unless
set). The top's SDC counts its port budgets from the register nearest the mean clock
arrival, which the top's sign-off takes over the top's own registers. The flat session
therefore reads the SDC with the clock stopped at the slices' ``clk`` pins, and fails
when the reference register lies more than 5 ps from that mean (runs record The
project's own checks on the clean rebuild). The top's SDC cannot name the slices' inner
pins, so the flat session adds the slice constraints' exception on the reset register's
preset, which has no removal check, and the 10% derate of the slices' SRAMs.
``port-slack`` fails when a port's flat slack
is more than 20 ps below its slack alone. ``make flat-standin`` builds stand-in inputs
from the placed databases for trying these scripts without sign-off runs.

Each of the project's checks has a target that runs it on a spoiled input, on which it
must fail: ``top-check-floorplan-bad``, ``vt-check-bad``, ``reset-x-bad``,
``slice-scan-shift-bad``, ``top-scan-shift-bad``, ``flat-timing-bad``,
``port-slack-bad`` and ``utilization-bad``.

Pictures
--------

========================= ================================ ==============================================
Target                    Picture under ``doc/images``     Build drawn
========================= ================================ ==============================================
``slice-picture``         ``slice_placed.png``, placed     commit ffcf317
``top-picture``           ``top_placed.png``, placed       commit 85f977c
``slice-picture-routed``  ``slice_routed.png``, routed     the clean build of commit adbf722
``top-picture-routed``    ``top_routed.png``, routed       the clean build of commit adbf722 with the repair
                                                           on the routed top of commit 21bfe6f
``slice-picture-units``   ``slice_units.png``, by unit     the clean build of commit adbf722
``top-picture-units``     ``top_units.png``, by unit       the clean build of commit adbf722 with the repair
                                                           on the routed top of commit 21bfe6f
========================= ================================ ==============================================

The pictures by unit (``make unit-pictures`` draws both) are read from the databases in
``UNITS_SLICE_LAYOUT`` and ``UNITS_TOP_LAYOUT``, the levels' ``6_final.odb`` unless set,
and carry the captions in ``UNITS_SLICE_CAPTION`` and ``UNITS_TOP_CAPTION``.
``scripts/layout_units.tcl`` gives a cell its unit from its instance name: the module
path in the slice, and in the top, which is synthesized flat, the generate blocks of
``shp_top`` that registers, clock gates and the reset cells keep. Cells that the repairs,
the tree builder and the scan stitching insert, and the top's logic cells, carry no unit
in their name. A cell that drives a clock net, or whose name is that of a clock buffer,
is drawn with the clock tree. Any other cell takes the unit that most of the cells on
its output nets have, or failing that those on its input nets, in rounds that start from
the named cells, so that a chain of buffers takes the unit of its nearer end. A cell
whose nets reach only slices or ports keeps no unit. ``scripts/unit_png.py`` draws the
cells in KLayout, with the slices or SRAMs as labelled outlines, a legend with the cell
count of each unit, and no supply grid. Fill, decap, tap and tie cells are left out.

The pictures of record were drawn from the routed databases of the clean rebuild of
commit 7963dc0::

    make unit-pictures \
      UNITS_SLICE_LAYOUT=$CLEAN/build/shp_slice/results/asap7/shp_slice/base/6_final.odb \
      UNITS_TOP_LAYOUT=$CLEAN/build/shp_top/results/asap7/shp_top/base/6_final.odb \
      UNITS_SLICE_CAPTION="Routed slice of the clean rebuild of commit 7963dc0" \
      UNITS_TOP_CAPTION="Routed top of the clean rebuild of commit 7963dc0"

In the slice all 41,491 cells found a unit (30,830 by name, 4 clock cells by net and
10,657 by their nets' units). In the top 12,158 of 66,152 cells were named, 13 were clock
cells by net, 53,964 took a unit from their nets, and 17 buffers between ports and the
slices' scan chains kept none.

Repository
----------

=================== ==============================================================
Folder              Contents
=================== ==============================================================
``rtl/``            SystemVerilog of both levels, one module per file
``tb/``             top and slice testbenches, the project's SRAM models,
                    ``run_benches.sh``
``model/``          the reference model in Python and its known-answer tests
``designs/``        the file lists and clocks of each level for sign-off
``constraints/``    SDC of each level and mode, the slice's budget file
``flow/``           flow configurations, the project's Tcl hooks, pin order files
``scripts/``        the project's own checks and the layout pictures
``signoff/``        sign-off configurations, the locked limits and the pending list
``tests/cases/``    spoiled inputs for the project's checks
``doc/``            specification, interface specification, integration notes, this
                    flow reference, design review
``runs/``           run table and run records
=================== ==============================================================
