Slice of the frozen RTL to GDS and its sign-off run
===================================================

Runs: ``make slice-cts``, ``make slice-route``, ``make slice-eco``, ``make slice-final``
and ``make slice-views`` on the frozen RTL (commit bd8b673), with the scripts of commits
bf99a3d to 309e1e2, four threads to the clock tree and eight from global route,
then ``signoff run signoff/shp_slice.toml -j 8 --record``. Placement was that of the
runs record Slice clock tree in the SRAM channels.

Hold repair after the tree
--------------------------

The repair after the tree ran on global-route parasitics with the incremental route, and
its hold pass took about 15 s a buffer. Hold is now repaired on the global-route
parasitics of the nets as they stand after the setup repair, written to SPEF and read over
placement estimates (commit bf99a3d). Nets that the repair changes get placement
estimates. On the placed slice, in a scratch session, that overlay read -386.8 ps of
setup where the global-route estimate read -399.1 ps and placement estimates -0.8 ps.

=============================== ============ ============ =========== ============ =======================
Clock tree stage                Setup WNS ps Setup TNS ps Hold WNS ps Hold buffers Time
=============================== ============ ============ =========== ============ =======================
incremental route (721021e)     -157.6       -6,477       -65.2       549          2 h 31 min, no database
SPEF over placement (bf99a3d)   -157.7       -6,246       +10.0 (1)   4,748        14 min
=============================== ============ ============ =========== ============ =======================

(1) at the repair's 10 ps margin, on the SPEF overlay. The stage's last global route ended
congested, so its report fell back to placement estimates (-34.8 ps setup, -7.7 ps hold).

The hold repair found 2,060 endpoints, worst -108.6 ps, nearly all of them shift paths into
SI between neighbouring flops. The 4,748 buffers added 3.0% of cell area.

Global route
------------

With the hold buffers, global route left 6 edges one track over at the mouth of the
channel at x = 87 um, y = 61 um (M3 capacity 17 to 22, M3 at 42% and M5 at 20% in all).
``-allow_congestion`` did not help, because the stage's later incremental route ends in
GRT-0116 on any overflow. The route stage now gives M3 and M5 smaller reserves (0.10 and
0.15) in ``slice_route_grt.tcl`` (commit e7778a8), and global route ended with no overflow
at 28.6% and no antenna violation, in 2 min 44 s::

    M3              483389        204022           42.21%             0 /  1 /  3
    M5              305277         59852           19.61%             0 /  1 /  3
    Total          1544255        442303           28.64%             0 /  0 /  0

Detailed routing converged in 21 min 20 s at eight threads, from 10,767 violations after
the first pass to none after the ninth, with 256,233 um of wire and 379,122 vias.

ECO
---

``slice_eco.tcl`` reads the routed and filled database, extracts it, and repairs slew,
setup and hold on the extracted wires. Its first run routed only the changed nets with an
incremental global route in its own session. The router then found guides that missed pins
of 72 nets and stopped with a segmentation fault. The ECO now takes out every signal wire
after the repair and routes the slice again with the route stage's settings (commit
8ce72e4). Its second run wrote the database after the closing extraction, which drops the
router's patches, and sign-off then counted 16,427 M2 minimum-area misses. The database is
now written first.

======================================= ============ ============ =========== ===========
Extracted, flow SDC, functional mode    Setup WNS ps Setup TNS ps Hold WNS ps Slew pins
======================================= ============ ============ =========== ===========
routed, before the ECO                  -148.7       -2,002.3     -11.9       120
after the ECO                           -149.8       -974.0       +3.9        112
======================================= ============ ============ =========== ===========

Slew pins are those that the flow's ``report_check_types -max_slew`` lists. The repair
found 80 slew misses on the first route's wires, but the full route after it moved the
wires again, and the misses came back on other nets. The ECO's route converged from 10,340
violations to none in nine passes, and the stage took 27 min.

The ECO resized 234 cells and added 53 setup buffers, 17 slew buffers and 390 hold buffers.
The worst setup path stays the counting and scatter lanes' multiply by 0xcc9e2d51
(``u_lane/high_scaled[31]``), which met timing on placement estimates.

Sign-off run
------------

The GDS streamed with no short path ends, and the run at 8 cores took 6 min 23 s. It ends
FAIL in rtl, slack, clocks and electrical, where the failed items are pending rows of
the routed slice of commit 52912bc that no longer fail, and OPEN in gatesim and ir::

    PASS  lvs          7 of 7 items passed, 98 s
    PASS  routing      6 of 6 items passed, 284 s
    PASS  drc          3 of 3 items passed, 297 s
    SIGNOFF FAIL shp_slice (not signed off): 22 passed; failed: rtl, slack, clocks, electrical; open: gatesim, ir

=========================== ===================== ===================== =========================
Item                        Routed slice, 52912bc Frozen RTL, this run  Limit
=========================== ===================== ===================== =========================
setup, func, SS             -183.3 ps             -149.8 ps (38 ends)   0
hold, FF                    -2.5 ps               met                   0
output hold, FF             -6.7 ps               -9.1 ps (53 of 146)   0
clock slew, TT              108.9 ps              281.6 ps (8 pins)     60 ps
port register skew, SS      51.1 ps               79.5 ps (2 of 326)    47.15 ps
data slew, SS               88 pins               102 pins, 610 ps      320 ps
static IR, VDD and VSS      4.31%, 3.09%          3.84%, 2.89%          1%
power                                             69.9 mW
=========================== ===================== ===================== =========================

The stale pending rows were taken out and the misses above entered with their figures.
The causes that were read:

* setup: ``u_engine/u_count/lane_key[34]`` to ``u_lane/high_scaled[31]``, the hash lanes'
  multiply by 0xcc9e2d51, which met on placement estimates and loses about 150 ps to
  wires routed round the SRAM columns.
* clock slew: ``u_engine/batch_open`` is placed at x = 30 um, across an SRAM column from
  its leaf buffer ``clkbuf_leaf_6_clk_regs`` at x = 55 um. Its clock wire runs round the
  column's south end, with 93.7 ps of wire delay and 281.6 ps of slew at TT. The
  channel-mouth buffers of the tree stage serve branches between buffers, not a leaf's own
  sinks. The late port register ``u_scatter/delay[0][929]`` is likely the same case.
* gatesim: the fakeregfile model's same-word assertion still fires from the all-ones
  start in histogram 1, although the frozen RTL holds the SRAMs idle in reset. Not traced.
* output hold at FF is 13 ps worse in sign-off than in the ECO's report. Not traced.

The first sign-off run of this layout, on the ECO's second run, failed routing, drc and
lvs with 16,427 M2 minimum-area misses, 10,857 V1 enclosure misses and 13 wires missing
from the GDS, because that database was written after extraction had dropped the patches.

Not run
-------

A second ECO round on the new wires, and the reassignment of sinks that sit across a
column from their leaf, were not run. ``make slice-scan-shift`` was not run on this clock
tree database. The top was not rebuilt on this slice's views.
