Slice clock gates, stranded sinks and the reset budget
======================================================

Runs: the slice built in worktrees of its own beside the clean build of commit 4956e37,
whose slice repeated the slice of commit e158385 stage for stage. Commit 3b3582a from
synthesis to global route, commit 29059ef from its tree stage to the final stage (the ECO
of commit 53f1e1b, merged in before that stage started), and ``signoff run
signoff/shp_slice.toml -j 6`` on the result. None of these builds is on the main branch.

Causes
------

The sign-off run of the slice of commit e158385 failed on five classes. Their causes,
read from its reports and layout:

* Clock slew, 249.8 ps at TT on 24 pins. ``u_engine/u_scatter/delay[9][126]`` at x =
  114.6 um hung on ``clkbuf_leaf_34_u_engine/u_scatter/delay_clk`` at x = 139.2 um, across
  output SRAM 0 (x = 120.3 to 137.1 um), from the tree stage on. The ECO's sink moves had
  mended such leaves until the ECO stopped rerouting whole nets.
* Port register skew, 55.7 ps at SS. The 12 registers of ``port_clock_4`` came at 288.9
  ps against a mean of 344.6 ps. The port leaves are set to the median in the branch
  rounds, and the evening step's delay buffers then raised the mean.
* Recovery of ``rst_n`` into the reset register's preset, -30.2 ps. The bound is
  ``set_max_delay 943 -ignore_clock_latency``, so the insertion delay of the reference
  register (371.7 ps) counts at the launch end and nowhere at the capture end, on top of
  the 566 ps budget. The top's column reset stages, which drive ``rst_n``, stood together
  in the middle of the spine, up to 175 um from the pins.
* Setup, -45.3 ps from the scatter's delay line into the lane's hash. The delay line's
  gate, an ICGx1, drove its tree's first buffers with 143 ps of slew and 85 ps of delay
  at SS, and sits as high in the tree as a gate can.
* Data slew on 32 pins, which the ECO's resizer counted and left (covered in runs record
  Slice ECO: slew on detoured wires and a whole detailed route).

Fixes
-----

* A register whose leaf buffer it reaches only round a macro moves to the nearest leaf of
  its gating domain on its side, in the tree stage (``slice_clock_sinks.tcl``), before
  the scan chains are stitched and the branches balanced.
* Port leaves take delay buffers in the evening step like every other leaf, in front of
  their leaf buffer, so that they follow the mean that the step sets.
* ``rst_n`` gets an outside budget of 250 ps, as ``out_ready`` has, and the top fixes
  each column's reset stage under its slices' reset pins before global placement.
* Every clock gate is sized to ICGx4 before the tree is built.

Results
-------

Tree stage, functional mode, global-route parasitics:

======================================== ================== ========= ========== ======================
Slice                                    setup WNS / TNS    hold WNS  hold cells registers at SS
======================================== ================== ========= ========== ======================
commit e158385 (clean build of 4956e37)  -73.9 / -859.0     -7.2      2,446      313.3 to 424.3 ps
sinks, port leaves, rst_n (3b3582a)      -81.9 / -873.0     -15.8     2,819      330.0 to 436.3 ps
and ICGx4 gates (29059ef)                -58.8 / -1,036.9   -5.0      2,419      303.7 to 377.5 ps
======================================== ================== ========= ========== ======================

With the gates sized, the mean register clock at the tree stage fell from 363.6 ps to
329.5 ps and the tree needed 56 leaf delay buffers in place of 125. The build of commit
3b3582a was stopped after its global route. The sink step of commit 29059ef moved 20
clock pins and left 20 that no leaf of their domain reached, ten of them the registers
``entry[128]`` to ``entry[137]`` of the drain's queue 0.

ECO, functional mode, extracted parasitics (the slice of commit 29059ef with the ECO of
commit 53f1e1b, which routes every net again and buffers loads over 85% of the slew limit):

=============================== ================== ========= ===================
Slice                           setup WNS / TNS    hold WNS  router violations
=============================== ================== ========= ===================
e158385, before the ECO         -91.6 / -807.5     -10.6
e158385, after the ECO          -45.3 / -408.1     +8.8      152
29059ef, before the ECO         -41.1 / -321.2     -22.7
29059ef, after the ECO          -47.3 / -398.2     -1.5      0
=============================== ================== ========= ===================

Sign-off, from the run of the slice of commit e158385 in the clean build of commit 4956e37
and from the run on the slice of commit 29059ef::

  SIGNOFF FAIL shp_slice (not signed off): 24 passed; failed: slack, clocks; open: electrical, record

=================================== ================================ ================================
Item                                e158385                          29059ef
=================================== ================================ ================================
setup at SS                         -45.3 ps, 14 endpoints           -47.3 ps, 14 endpoints
hold at FF                          met                              -1.5 ps, 1 endpoint
recovery of ``rst_n`` at SS         -30.2 ps                         +283.2 ps
clock slew at TT                    249.8 ps on 24 pins              62.3 ps on 7 pins
port register skew at SS            55.7 ps                          31.3 ps
mean register clock at SS           344.6 ps                         309.3 ps
data slew at SS / TT / FF           32 / 10 / 10 pins                3 / 1 / 1 pins
routing, DRC, LVS, static IR        pass                             pass
=================================== ================================ ================================

The setup miss moved to ``u_engine/drain_buffer`` into ``u_engine/u_scatter/staging_addr[4]``
through a fan-out tree of the drain's buffer flag. The hold miss is
``u_link_in/g_skid[1].entry[23]`` into the staging SRAM's ``wd_in[23]`` at FF. The seven
clock pins over the slew limit are the drain's queue 0 registers above. Two of the three
data pins over the limit are ``slew_buffer14533/A`` and its load: the ECO's buffer stood
beside its loads at x = 115.8 um, across output SRAM 0 from its driver, so the detour
stayed on its input (390 ps).

Commit ed88f2b answers the last two: registers that no leaf reaches get a leaf buffer of
their own, fed through a repeater at their channel's mouth where no tap of their domain
reaches them, and a slow load that its driver reaches only round a macro gets its ECO
buffer by the driver. Tried on the tree-stage database of commit 29059ef, the sink step
put the queue 0 and queue 1 registers on two new leaf buffers. The tree stage of commit
ed88f2b did the same (40 clock pins moved, 2 new leaf buffers, registers from 302.1 to
379.2 ps at SS after the evening step), and then stopped in its slew repair::

  [ERROR GRT-0183] Net u_engine/_0332_: heap underflow during 3D maze routing.

The net is a signal net that the change does not touch, and the cause was not traced.
The same build without the repeater (registers that no tap reaches stay on their leaf),
from the same placed slice, passed its tree stage with one new leaf buffer, for drain
queue 1, and 30 clock pins moved:

======================================== ================== ========= ========== ======================
Slice                                    setup WNS / TNS    hold WNS  hold cells registers at SS
======================================== ================== ========= ========== ======================
no repeater, trial commit                -43.8 / -544.0     -1.7      2,470      307.9 to 377.0 ps
======================================== ================== ========= ========== ======================

That build went on to the end of the ECO (the ECO of commit ed88f2b, which puts a slow
load's buffer by its driver when the driver reaches the load only round a macro) and
came out worse than the slice of commit 29059ef:

================================ ================== =========
ECO, extracted                   setup WNS / TNS    hold WNS
================================ ================== =========
before the ECO                   -130.0 / -1,358.6  -11.1
after the ECO                    -85.4 / -984.9     -13.2
================================ ================== =========

The cause was not traced and no sign-off run was made on it. The two steps of commit
ed88f2b were therefore taken out again, so that the flow is the one of the slice that
was signed off above (commit 29059ef with the ECO of commit 53f1e1b).

Top on the slice of commit 29059ef
----------------------------------

``make top-abstract`` on that slice's final database and ``make top-cts`` with commit
983998a, in the same worktree, beside the clean build. The slice views give 279.4 ps of
register clock latency at SS and 185.3 ps at FF, against 313.2 ps and 203.6 ps for the
slice of commit e158385. The column reset stages stood at (127.710, 150.390), (307.854,
150.390) and (487.998, 150.390) um, under their slices' reset pins. Tree stage, functional
mode, global-route parasitics:

=============================== ================== ========= ================================
Top                             setup WNS / TNS    hold WNS  slices from the top's mean
=============================== ================== ========= ================================
on the slice of e158385         -25.4 / -35.8      -0.3      +1.7 to +7.8 ps SS
on the slice of 29059ef         -0.5 / -0.8        -1.3      -15.6 to -8.0 ps SS, -1.3 to +5.3 ps FF
=============================== ================== ========= ================================

The first row is the clean build of commit 4956e37. The trunk's balance left the slices
early at SS on the new views, slice 4 by 0.6 ps more than the 15 ps allowed after routing.
The top was not routed on this slice.

Not run
-------

* The slices of commits 3b3582a and ed88f2b through routing, and sign-off's record figures
  renewed for any of them.
* The top on any of these slices beyond its tree stage. The top's reset stages are fixed
  in place by commit 983998a; its fences of commit 3b3582a made the top's global
  placement stop with RSZ-2008 and were replaced.
