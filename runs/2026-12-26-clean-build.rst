Clean build of commit 4956e37
=============================

Run: ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit
4956e37 with an empty ``build`` folder, under ``env -i`` with only ``PATH``, an empty home
folder and ``TMPDIR``, from 14:45 to 19:07 UTC on 2026-12-26. It was the candidate for
release 1.0. The top did not route, so no release was named. The run was stopped at 19:07,
when the step ``top-scan-shift`` began to route the top again through its make
dependencies.

Steps
-----

================================== =============== ============================================
Step                               Start (UTC)     Result
================================== =============== ============================================
``slice-views``                    14:45           slice from synthesis to GDS and views
``signoff run shp_slice --record`` 16:38           SIGNOFF FAIL, 24 passed (below)
``slice-scan-shift``               16:49           PASS, 4 chains
``top-abstract``                   16:38           slice LEF and Liberty at SS, FF and TT
``top-gds``                        16:41           failed in the top's detailed route
``signoff run shp_top --record``   18:56           SIGNOFF FAIL, 6 passed: no routed top
``top-scan-shift``                 19:02           stopped, its dependencies routed the top again
``vt-check`` and the flat checks                   not run
================================== =============== ============================================

The slice's sign-off run and scan shift ran beside the top's build. The slice took 1 h 53
min to its views: 32 min in the tree stage, 25 min in detailed routing and 40 min in the
ECO, at the thread counts of the flow.

Slice
-----

The slice was built again exactly as in the worktree build of commit e158385: the same
figures at every stage, and the same sign-off items.

================================ ================== =========
Slice, functional mode           setup WNS / TNS    hold WNS
================================ ================== =========
tree stage, global-route wires   -73.9 / -859.0     -7.2
before the ECO, extracted        -91.6 / -807.5     -10.6
after the ECO, extracted         -45.3 / -408.1     +8.8
================================ ================== =========

The ECO's detailed route kept 152 violations after two restarts on DRT-1231. Sign-off's
routing and DRC groups pass on the result::

  SIGNOFF FAIL shp_slice (not signed off): 24 passed; failed: record; open: slack, clocks,
  electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``--record`` wrote the run's figures to ``runs/signoff.csv``, so the five pending rows of
the record check no longer had anything failing under them, and the check failed on those
rows alone. With them removed the verdict is SIGNOFF OPEN. The open items are setup
(-45.3 ps at SS, 14 endpoints), recovery of ``rst_n`` (-30.2 ps), clock slew (249.8 ps at
TT on 24 pins), port register skew at SS (55.7 ps), and data slew (32 pins at SS, 10 at TT
and FF). Their causes and fixes are in runs record Slice clock gates, stranded sinks and
the reset budget.

Top
---

The top's stages up to global routing repeated the earlier build of this top through its
tree stage, and then read:

============================== ================== ========= =============================
Top, functional mode           setup WNS / TNS    hold WNS  hold buffers
============================== ================== ========= =============================
tree stage                     -25.4 / -35.8      -0.3      4,166
global route                   -11.1 / -26.4      +3.1      7,619 port and slice, 1,286
============================== ================== ========= =============================

The detailed route at 14 threads did not converge, and the kernel killed it in the pass
that the router numbers 10, a guide-tile pass::

  [INFO DRT-0199]   Number of violations = 26649.
  ...
  [INFO DRT-0199]   Number of violations = 144.
  [INFO DRT-0199]   Number of violations = 72.
  [INFO DRT-0195] Start 10th guides tiles iteration.
  Command terminated by signal 9
  Elapsed time: 1:21:19[h:]min:sec. CPU time: user 49096.66 sys 3281.40 (1073%). Peak memory: 48932500KB.

  Out of memory: Killed process 26688 (openroad.bin) ... anon-rss:48932580kB

The machine has 47 GB and nothing else of note ran at that moment. The route of the record
top of commit 7963dc0 reached 0 violations in its twelfth pass and peaked at 27.4 GB. The
router's report after pass 5 of this route lists 221 violations:

* 179 at the west edge, within 20 um of it, on M2 to M5 between the ingress ports' pins and
  their input and hold buffers (y = 80 to 100 um and 180 to 200 um).
* 41 shorts on M7 at the north edge between ``ring_in`` pins and VSS. The pins stand on the
  die edge at y = 296.88 um, and the core grid's M7 straps end 33 nm below them. At
  ``ring_in[279]`` the pin spans x = 315.904 to 315.936 um and the strap x = 315.360 to
  315.904 um, so the pin's wire can only run down against the strap. The pins are spread
  evenly over each column with no regard to the straps, whose pitch is 5.4 um. The grid
  that puts M7 there came in after the record top was routed.

Without a routed top there was no final database, so the top's sign-off run failed every
check that reads the layout (6 passed: size, design, bench, coverage, mutants, goals), and
its ``--record`` wrote only the figures of those checks. The top's rows of
``runs/signoff.csv`` therefore stay at the record of commit 7963dc0. The top scan shift,
the SLVT share, flat timing, port slack and utilization were not run.

Changes after the run
---------------------

* ``make signoff`` skips the top's sign-off run and the checks that read its layout when
  the top was not built, and says so, since their make dependencies started the failed
  route again (commit 48fc6fa).
* Pins that stand against a strap of their own layer at the die edge move, after the
  grid is built, to the nearest track that keeps two track steps from every strap and pin
  (``top_pins_clear.tcl``). On this build's floorplan that moved 42 ``ring_in`` and 87
  ``ring_out`` pins on M7, 7 APB pins on M5 and 2 ``scan_in`` pins on M6, by at most
  0.448 um, and the floorplan check still passed. The top has not been routed with it.
* The router's memory in its late passes also needs a margin. At 14 threads it passed 44 GB
  in the guide-tile pass, and fewer threads or a route that converges by then are the two
  ways round it.

Not run
-------

* The top's detailed route to the end, its final stage and GDS, its sign-off, and the
  project's checks that read it.
* ``signoff run --release`` on either level.
