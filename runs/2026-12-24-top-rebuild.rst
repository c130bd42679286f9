Top built again on the routed slice's views
===========================================

The top of commit eabce67 had been built on the abstract of the slice's clock tree
database of commit 37dead0. Its sign-off run showed what that cost: hold misses of
103 ps at the slice outputs, a slice LEF that differed from the one the layout was made
with, and 9,544 SE pins over the slew limit, because the top flow held ``scan_en`` by
case analysis and never buffered it. Its detailed route had stopped after four passes
with 351 violations, and the slices' M5 straps were joined to M8 by stacked vias whose
M6 and M7 pads broke M6.W.2 and V7.M7.EN.1.

This run takes the slice's abstract from the routed slice of the frozen RTL
(``6_final.odb`` and its SPEF, commit 309e1e2), and rebuilds the top from synthesis
(``make top-abstract TOP_SLICE_ODB=...`` and ``make top-gds``, commit 2af1cf2) with
three changes:

- The flow's SDC leaves ``scan_en`` free, as the slice's does, and times it as a
  signal of the 100 MHz scan rate (a multicycle of ten core periods, its paths into the
  ``apb_pclk`` flops not timed). Sign-off still holds it at 0 and 1 by mode. A first
  try without the multicycle placed at -629.6 ps setup on the ``scan_en`` paths, and a
  second, with the multicycle on both clocks, gave -80.9 ns of hold into the
  ``apb_pclk`` flops. Both were stopped before the clock tree.
- The slices' macro grid carries M6 and M7 straps like the core grid, with vias
  M5-M6-M7-M8, in place of a stack from M5 to M8.
- The detailed router runs to pass 12.

Flow
----

============== ========== ============ ======== ======== ========================================
Stage          Setup ps   TNS ps       Hold ps  Overflow Notes
============== ========== ============ ======== ======== ========================================
detailed place -66.4      -151.6       -0.1              72% with slices, egress outputs
clock tree     -157.1     -5,003.7     -7.0              842 skew buffers, 15,301 hold buffers
global route   -139.6     -1,338.8     -77.4    0        1.16 m of wire
final          -114.9     -3,537.7     -85.3             0 violations after pass 11
============== ========== ============ ======== ======== ========================================

The detailed router left 26,172, 6,148, 5,174, 399, 40, 5, 5, 2, 2, 2, 2 and 0
violations after passes 0 to 11, in 1 h 19 min at ten threads. The whole rebuild took
2 h 40 min. The worst setup paths run from ``m0_axis_tready`` to the egress clock gates'
enables, and the worst hold paths from ``ring_in`` to the first ring station.

Sign-off
--------

``signoff run signoff/shp_top.toml -j 14`` took 33 min 52 s:

::

    SIGNOFF FAIL shp_top (not signed off): 18 passed; failed: macros, routing, drc, lvs, record; open: gatesim, ir, slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Macros, routing, drc and lvs failed only on pending rows that no longer match a miss,
and those rows are gone. The record check failed on the new figures, which are now in
``runs/signoff.csv``.

========================= ========================== ===============================
Item                      Top of eabce67             This run
========================= ========================== ===============================
setup, SS                 -67.6 ps                   -140.9 ps (262 endpoints)
hold, SS                  -103.2 ps, slice outputs   -62.5 ps, ``ring_in`` (449)
slice LEF                 11 differences             equal
electrical slew, SS       9,544 pins                 366 pins (SI and SE pins)
clock slew, TT            225.1 ps                   218.2 ps
port skew, SS             135.4 ps                   93.5 ps
routing                   351 violations, 51 shorts  clean
drc                       M6.W.2, V7.M7.EN.1 and 11  no rule beyond a stock block's
lvs                       36 shorts                  pass (traced, no devices)
IR drop VDD, VSS          11.49%, 13.01%             9.71%, 10.37%
========================= ========================== ===============================

Flat timing
-----------

``make flat-timing`` on this run and the slice's sign-off run (commit 309e1e2):

::

    mode  corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps
    func  SS      -149.84       -9706.18      -151.06      -79942.68
    func  FF      80.14         0.00          -79.95       -59951.45

Setup is the slice's own miss on the hash lanes' multiply. The hold misses run from
``ring_in`` into the first ring station, as in the top's own run, but 89 ps worse at SS,
since the flat mean arrival that the input delay refers to counts every slice register.
Port slack against the slice alone has not been compared again on this run.

Still open
----------

Setup got worse at the egress clock gates, and hold now misses at the ring input,
whose first station is clocked about 80 ps after the mean arrival that the input delay
refers to. The flow repairs hold only at the clock tree and has no repair stage after
routing at the top, which is the next step, as a scripted stage on the routed database.
The drop is still five times the top's share. The analysis draws each slice's current
at the centre of its M5 straps, so the M8 straps on the row's centre line carry the
whole slice, and the M8 and M9 widths and pitches are not sized for that yet. The
gate-level simulations fail as before (runs record Gate-level simulation from random
and all-ones starts). The levels check waits for the slice, whose run is OPEN.
