Top hold repair at global route
===============================

Runs: ``make top-grt TOP_SLICE_ODB=build/shp_slice/results/asap7/shp_slice/base/6_final.odb``
on the slice of runs record Slice with a 24 um table channel, from the top's clock tree of
commit 36cb32d, at commits dbb3e0f and 7963dc0 and on the files between them; a trial of a
post-route ECO on the routed top of commit 36cb32d; and ``make signoff`` in a fresh clone
of commit 7963dc0. The logs of the trials were on a machine that was replaced before
they were committed; their figures below were taken from those logs while the runs
went on.

Why the sign-off run missed hold by 76.0 ps
-------------------------------------------

The sign-off run of the top of commit 36cb32d missed hold by 76.0 ps at SS on paths
from the outputs of the west slices (``u_slice_0`` and ``u_slice_3``) into the lane
stations, although the port hold repair at global route was meant to cover every output
of the slices. The repair sets every start other than the ports and the slices' outputs
false for hold, so that each endpoint's slack is that of its paths from the ports and
the slices. It took those starts from ``all_registers -clock_pins``, which on this top
also returns the slices' ``clk`` pins, since the slices are macros with registers in
their views. The paths from the slices were thus set false too, and the repair read a
worst hold of 3.4 ps where the design had -81.0 ps. Commit dbb3e0f leaves the slices'
``clk`` pins out of that set.

Trials at global route
----------------------

======================== ==================================== ============ =====================
Commit                   repair                               hold (ps)    buffers
======================== ==================================== ============ =====================
36cb32d                  ports (slices taken out by the bug)  -81.0        3,161
dbb3e0f                  ports and slice outputs, 15 ps       -43.5        6,447
dbb3e0f+                 as above, then every endpoint, 10 ps -1.0         2,313 in the last phase
7963dc0                  ports 15 ps, slice outputs 55 ps,    +2.2         3,161, 8,293 and 2,313
                         then every endpoint 10 ps
======================== ==================================== ============ =====================

With the slices' outputs in the repair, 717 endpoints still stood below zero at global
route (-43.5 ps), mostly the row inputs of ``u_slice_2`` and ``u_slice_5`` from the link
stations and the egress skid registers into the output registers: top registers into
slice inputs and into top registers, which the port repair does not look at and on which
the flow's ``repair_timing`` had made no progress. A last phase therefore repairs every
register data pin except the scan enables and every slice input except ``clk`` and
``scan_en``, with ``scan_en`` free so that the shift paths into the scan inputs count
too. With it, hold at global route was -1.0 ps, setup -115.1 ps and TNS -1,116.8 ps.

The margin of the paths from the slices follows from the routed top of commit 36cb32d.
After detailed routing the slices saw ``clk`` earlier against the mean of the top's
registers than at global route: by 38 to 42 ps at ``u_slice_2`` and ``u_slice_5`` and by
18 ps at ``u_slice_4``, at SS and at FF. After the clock tree the six slices had been
-14 to -2 ps from the top's mean at SS, and later they were:

=============== ======== ======== ======== ======== ======== ========
Stage           slice 0  slice 1  slice 2  slice 3  slice 4  slice 5
=============== ======== ======== ======== ======== ======== ========
global route    -88      -32      -0.7     -87      -3       0
final           -88      -29      -38      -87      -21      -38
=============== ======== ======== ======== ======== ======== ========

The slices' ``clk`` pins hang on nets along the spine (``clkbuf_1_1_1`` at x = 394 um
drives ``u_slice_2`` and ``u_slice_5``), and the global routes of those nets run partly on
M2: 102 um of guides on the net of ``u_slice_2`` and ``u_slice_5``. Global route's
estimate of those nets is thus not the wire that the detailed router lays. A trial with
``set_routing_layers -clock M4-M7`` before the global route gave the same guides and the
same arrivals, so that line was not kept. Paths from the slices now get 55 ps of margin at
global route, the largest shift seen plus 13 ps.

Post-route ECO trial
--------------------

A scripted ECO on the routed top of commit 36cb32d, in the manner of the slice's, read
the extracted parasitics, and in one session:

* ``repair_design`` found 236 slew violations and inserted 300 buffers. The worst data
  slews grew from global route to routing, at ``place32296/A`` from 250 to 375 ps and at
  ``place35988/A`` from 224 to 364 ps, over the limit of 320 ps.
* ``repair_timing -hold`` repaired 4,689 endpoints with 1,311 buffers, from -76.0 ps to
  +15.0 ps.

``detailed_route`` in that new session then took the whole top as new work rather than the
changed nets: ``Completing 10% with 705,942 violations`` at 25.7 GB, after which it was
stopped. An incremental detailed route works only within the session that routed the
design, so an ECO on this top needs the slice's approach of ripping up and routing
everything again, about 70 minutes at 14 threads. The script was not committed, and the
hold repair went to global route instead (above).

Clean rebuild
-------------

``make signoff SIGNOFF_JOBS=8`` was started in a fresh clone of commit 7963dc0 at
2026-12-25 17:13 UTC, on an empty machine with an empty ``build/``. It rebuilt the slice
from synthesis to its views in 1 h 54 min, at 8 threads. The slice came out as the
slice of record: 313,433 um of wire at global route, the same figures after the clock
tree (-102.3 ps, TNS -2,668.4 ps, hold -1.7 ps) and the same sign-off figures, in 8
minutes at ``-j 8``::

    SIGNOFF OPEN shp_slice (not signed off): 23 passed; open: routing, ir, slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its misses are the rows of the slice's pending list, with unchanged figures: setup
-168.6 ps at SS, hold -6.1 ps at FF, port register skew, data slew on 31 pins, IR 1.61%
and 1.75%, and the one M4 short.

The top was then built on that slice's views. Its placement did not repeat that of
commit 36cb32d (the top's placement does not repeat exactly from the same inputs), so
the clock tree and its repair differ a little. At global route the three phases gave:

    top_grt: port_hold round 0, 1562 of 10729 endpoints short, 4 held back by setup, 3477 buffers
    top_grt: slice_hold round 0, 1590 of 1714 endpoints short, 0 held back by setup, 10753 buffers
    top_grt: worst hold from the ports and slices 3.5 ps after 14234 buffers
    top_grt: grt_hold round 0, 1123 of 19088 endpoints short, 3 held back by setup, 1202 buffers
    top_grt: general hold repair done, 1204 buffers, worst hold 5.9 ps after

After the flow's legalization of those buffers, four endpoints stood below zero, the
worst a ring station input at -17.4 ps.

=================== ============ ============ ========== ==================================
Stage               setup (ps)   TNS (ps)     hold (ps)  note
=================== ============ ============ ========== ==================================
detailed placement  +1.9         0            -0.1       72% with slices
clock tree          -150.0       -978.6       -1.8       6,695 hold buffers
global route        -114.0       -1,382.0     -17.4      15,438 hold buffers, 1,145,706 um
=================== ============ ============ ========== ==================================

The worst setup paths at global route are those of the earlier top: ``m0_axis_tready``
into the egress clock gates' enables (-114.0 ps) and the ingress row registers of the
west end (-86.9 ps).

Detailed routing at 14 threads took 67 minutes and ended with no violation after the
passes 0 to 11, with 1,097,787 um of wire. On the extracted parasitics of the final
stage:

=================== ============ ============ ========== ==================================
Stage               setup (ps)   TNS (ps)     hold (ps)  note
=================== ============ ============ ========== ==================================
final, 36cb32d      -104.1       -3,059       -76.0      from runs record Top on the slice of
                                                         the 24 um table channel
final, 7963dc0      -120.9       -7,093.9     -11.4      extracted
=================== ============ ============ ========== ==================================

The slices still saw ``clk`` early against the mean of the top's registers after routing
(-84.4, -33.6, -72.3, -83.8, -20.0 and -71.7 ps at SS for slices 0 to 5), but the paths
from them now met hold, and the worst hold was at the ring stations' inputs from the
``ring_in`` ports (-11.4 ps). The hold gained 64.6 ps, and the setup TNS grew by about
4 ns: besides the egress clock gates' enables (-120.9 ps), the dealer's slot registers
3 to 5 now miss by up to 65.2 ps.

Sign-off run of the top and the project's checks
------------------------------------------------

The top's sign-off run (``-j 8``) took 48 minutes, most of it in the DRC deck::

    SIGNOFF FAIL shp_top (not signed off): 21 passed; failed: slack, electrical, record;
    open: ir, drc, clocks, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

=============================== ============================ =============================
Item                            top of 36cb32d               top of 7963dc0
=============================== ============================ =============================
setup at SS                     -101.5 ps, 206 endpoints     -121.5 ps, 298 endpoints
output setup at SS              met                          -17.3 ps, 2 endpoints
hold at SS                      -76.0 ps, 538 endpoints      -12.6 ps, 3 endpoints
hold at FF                      -46.3 ps, 783 endpoints      -5.7 ps, 4 endpoints
data slew at SS                 24 pins, worst 375 ps        64 pins, worst 657 ps
data slew at FF                 met                          19 pins, worst 591 ps
clock slew at TT                163.5 ps                     167.1 ps
port register skew at SS        58.3 ps, 92 registers        58.1 ps, 109 registers
static IR, VDD and VSS          3.49% and 4.16%              3.49% and 4.16%
drc                             18 V8 vias                   18 V8 vias
gate-level simulation, LVS,     pass                         pass
routing
power                           453.1 mW                     455.1 mW
=============================== ============================ =============================

The record item failed because ``runs/signoff.csv`` still held the figures of the run
before. The worst data slew is at ``port_hold47393/A``, a hold buffer of the port phase
at (10.1, 186.0) um whose driver ``place37196`` lies at (3.4, 50.2) um. The hold phases
at global route run after the stage's slew repair, and nothing repairs slew after them.

The project's own checks then ran in the same ``make signoff``:

=============================== ================================================= ======
Check                           figure                                            result
=============================== ================================================= ======
slice scan shift                4 chains of 983 and 984 flops                     pass
top scan shift                  16 chains, 32,605 flops                           pass
SLVT share, placed              slice 20.4%, top 11.4%                            pass
flat timing                     setup -168.6 ps at SS (inside the slice), hold    fail
                                -44.6 ps at SS and -14.1 ps at FF
port slack against alone        87 problems in 2,600 comparisons (858 before)     fail
utilization                     slice 61.7% against 54% +/- 2, top 72.7% with no  fail
                                target
=============================== ================================================= ======

The flat hold misses are the ring inputs of the top's sign-off run, 32 ps worse: the
flat run counts the input delays from a clock arrival of 612.0 ps, and the top's sign-off
run from 644.0 ps. Both take the mean arrival from the SDC procedure
``at_mean_arrival``, which in the flat netlist also sees the slices' registers; that was
read from the reports and not traced further. The port comparison's worst are the setup of ``scan_in[1]`` at ``u_slice_0``
(177.4 ps flat, 295.8 ps alone) and the hold of ``out_dest[2]`` at ``u_slice_2`` (71.2 ps
flat, 189.3 ps alone). Only one of its problems is below zero, the hold of ``rst_n`` at
``u_slice_4`` at FF (-12.4 ps flat).

``make signoff`` ended at 23:03 UTC, 5 h 50 min after its start, and failed, as its misses
require. Every step ran. A second sign-off run of the top, ``signoff run signoff/shp_top.toml -j 8 --record``,
in the same clone gave the same figures and wrote them to ``runs/signoff.csv``.

Not done
--------

* Slew repair after the hold phases at global route, and a post-route repair stage on
  the top (the ECO trial above).
* The ring inputs' hold after routing, and the difference between the flat run's and the
  sign-off run's reference arrival.
* The dealer's slot registers' setup since the hold repair, and the output setup of two
  ``m0_axis_tdata`` bits. Neither path was analysed.

After both runs, ``make top-picture-routed`` was started in that clone without
``TOP_SLICE_ODB``. It took the slice's abstract from the clock tree stage, as the
default is, and began to build the top again from synthesis; it was stopped in global
placement. The top's routed and final results, from which the sign-off runs and the
picture came, were not written by it, but the clone's top stages up to placement are no
longer those of ``make signoff``.
