Clean build of release 1.0
==========================

Run: ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` in a fresh clone with an
empty ``build`` folder, under ``env -i`` with only ``PATH``, an empty home folder and
``TMPDIR``, on 2026-12-26 and 27. The run started at 20:35 UTC on commit 65ff1a4. At
22:19, once the slice had reached its views and its sign-off run had ended, the run was
stopped while the top was in placement, the clone was moved to commit b8cc53c and ``make
signoff`` was started again in the same folder. Commit b8cc53c changes the top's hold
repair and the detailed router's thread count (runs record Top hold delay cells at the
ingress pins) and the slice's pending rows, and no input of the slice's stages. Each
stage of the second start found its inputs' hash unchanged up to the top's placement and
ran again from there, and both sign-off runs ran again in full. Commit b8cc53c is release
1.0.

A swap file of 24 GB was switched on at 22:45, after the clean build of commit 4956e37
had lost its route to the kernel at 48.9 GB. It changes no result.

Steps
-----

================================== =============== ============================================
Step                               Start (UTC)     Result
================================== =============== ============================================
``slice-views``                    20:35           slice from synthesis to GDS and views, on
                                                   commit 65ff1a4 (1 h 33 min)
``signoff run shp_slice --record`` 22:19           SIGNOFF OPEN, 24 passed (below)
``slice-scan-shift``               22:28           PASS, 4 chains
``top-abstract``                   22:19           up to date from the first start
``top-gds``                        22:19           routed, 0 violations, GDS with the slices
``signoff run shp_top --record``   01:04           SIGNOFF FAIL, 22 passed, only on stale rows
``top-scan-shift``                 02:04           PASS, 16 chains
``vt-check``                       02:10           PASS, SLVT 18.1% and 9.3%
``flat-timing``                    02:10           FAIL, 3 problems (below)
``port-slack``                     02:23           FAIL, 476 problems in 2,592 comparisons
``utilization``                    02:39           slice 60.8%, top 72.2%
================================== =============== ============================================

The first start's slice sign-off run, on commit 65ff1a4, read the same figures as the
second and failed only on the two pending rows that nothing failed under any more
(recovery and port skew) and on the hold miss that had no row. Those rows are the change
of commit b8cc53c to ``signoff/pending``.

Slice
-----

The slice was built exactly as the worktree slice of commit 29059ef with the ECO of
commit 53f1e1b (runs record Slice clock gates, stranded sinks and the reset budget), with
the same figures at sign-off::

  SIGNOFF OPEN shp_slice (not signed off): 24 passed; open: slack, clocks, electrical; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==================================== ======================= =======================
Slice sign-off                       Clean build of 4956e37  Release 1.0
==================================== ======================= =======================
setup at SS                          -45.3 ps, 14 endpoints  -47.3 ps, 14 endpoints
hold at FF                           +8.8 ps                 -1.5 ps, 1 endpoint
recovery of ``rst_n``                -30.2 ps                met
port register skew at SS             55.7 ps                 31.3 ps
clock slew at TT                     249.8 ps on 24 pins     62.3 ps on 7 pins
data slew, pins over at SS, TT, FF   32, 10, 10              3, 1, 1
router violations after the ECO      152                     0
static IR drop                       0.76%                   0.76%
==================================== ======================= =======================

Top
---

The top's stages, with the hold delay of its inputs in HB4xp67 cells:

============================== ================== ========= =============================
Top, functional mode           setup WNS / TNS    hold WNS  hold cells
============================== ================== ========= =============================
tree stage                     -1.9 / -1.9        -0.7      3,167, of them 2,727 HB4xp67
global route                   -5.7 / -9.5        -5.1      9,962, of them 3,716 HB4xp67
final stage, extracted         -35.9 / -1,026.9   -10.7
============================== ================== ========= =============================

Global routing had no overflow. The detailed route at 10 threads reached 0 violations in
its eighth pass, in 1 h 37 min, with a peak of 25.5 GB (the swap file stayed unused)::

  [INFO DRT-0199]   Number of violations = 21759.
  [INFO DRT-0199]   Number of violations = 4323.
  [INFO DRT-0199]   Number of violations = 3281.
  [INFO DRT-0199]   Number of violations = 142.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0195] Start 5th guides tiles iteration.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0195] Start 6th guides tiles iteration.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0195] Start 7th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 14:12:47, elapsed time = 01:34:21, memory = 21124.83 (MB), peak = 25533.69 (MB)

The route laid 1,033,608 um of wire with 580,331 vias. After routing the slices see
``clk`` 7.7 to 13.7 ps after the top's mean at SS and 16.2 to 20.9 ps after it at FF.

The top's sign-off run took 60 min, 47 of them in DRC over 360 windows at 8 jobs::

  SIGNOFF FAIL shp_top (not signed off): 22 passed; failed: ir, drc, slack, clocks,
  electrical; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Each failed group failed on pending rows of the record top of commit 7963dc0 under which
nothing failed any more: hold at SS and TT, port register skew, clock slew, static IR
drop, the 18 V8 vias in DRC and data slew at TT and FF. The new misses fell under rows of
the same keys and were open. Those rows were then written again from this run and the
stale ones removed, so that the verdict without them is SIGNOFF OPEN. This was read from
the run's items, and no sign-off run has been made with the new rows.

==================================== ======================= =======================
Top sign-off                         Record of 7963dc0       Release 1.0
==================================== ======================= =======================
setup at SS                          -121.5 ps, 298 endp.    -35.9 ps, 114 endp.
output setup at SS                   -17.3 ps                -1.0 ps
hold at SS / FF                      -12.6 / -5.7 ps         met / -10.7 ps
clock slew at TT                     167.1 ps                46.1 ps
port register skew at SS             58.1 ps                 28.5 ps
data slew, pins over at SS           64                      12
static IR drop                       4.16%                   1.30%
DRC                                  18 V8 vias              clean
bench rows per cycle, six slices     5.278                   5.278
==================================== ======================= =======================

The setup misses run from the dealer's pending count through its slot select into slot
register 1 (844 ps of logic and wire at SS, with both clocks within 2 ps of each other
before the derates) and into the ring's first stations (-21.3 ps in the final stage's
report, not traced). The hold misses at FF are in the core registers' counters
(``count_value[57]`` to ``count_value[58]``, 86 endpoints), where the general hold repair
at global route had ended at -6.0 ps with seven endpoints held back by setup.

Project's checks
----------------

Flat timing, with both levels' extracted parasitics from the sign-off runs::

  mode  corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps  unannotated
  func  SS      -47.26        -3463.31      11.79        0.00         3317
  func  FF      172.11        0.00          -21.60       -3155.21     3317
  shift SS      53.67         0.00          11.79        0.00         3317
  shift FF      470.02        0.00          -21.60       -3155.21     3317

The setup miss is the slice's own (-47.3 ps in its sign-off run). The worst hold misses
run from the top's link stations into the slices' link input registers
(``u_slice_0/u_link_in/capture_row[37]``, -21.6 ps), and the slices' reset stages miss
removal by up to 5.8 ps. After routing the slices see ``clk`` 16.2 to 20.9 ps after the
top's mean at FF, which takes that much hold from every path into them. Port slack finds
the same: 476 of 2,592 comparisons more than 20 ps worse flat than alone, most of them
the hold of ``in_row`` bits, and the setup of ``in_ready`` at ``u_slice_2`` 103.6 ps
worse. ``port-slack`` ran the flat timing again as its make dependency.

The whole run took 1 h 44 min in its first start and 4 h 20 min in its second, 6 h 4 min
in all. Without ``make top-eco`` the top's own misses stand as routed.

Not run
-------

* ``signoff run --release`` on either level, since neither passes.
* ``make handoff`` on this build, and the top's ECO.
* A sign-off run with the renewed pending rows: the verdicts without the stale rows are
  read from this run's items.
