Slice clock tree in the SRAM channels
=====================================

Runs: ``make slice-place``, ``make slice-cts`` and ``make slice-grt`` on the frozen RTL
(commit bd8b673) from an empty build folder, with the scripts of commits 37dead0 and
721021e, four threads to the clock tree and eight from global route. The flow was also
run in sessions of its own on ``4_cts.odb`` to read the clock after global route.

Placement and the first tree
----------------------------

Synthesis and placement repeated the figures of the frozen RTL's earlier pass (-0.8 ps
setup, -4.6 ps hold after detailed placement). With a buffer of its own at each SRAM
clock pin (commit 37dead0) the tree stage ended at -7.4 ps setup and +7.8 ps hold on
placement parasitics, and the slice's four chains of 984 flops each passed
``make slice-scan-shift``::

    chain 0: 984 flops, 201 bits checked at scan_out
    PASS scan shift: 4 chains

Global route of that tree showed 276 ps of setup misses before repair and 1,924 hold
misses, worst 140 ps, and its repair was stopped.

Cause
-----

The SRAM columns block M1 to M4 and the slice has no layer above M5, so no horizontal
wire crosses a macro. Each channel between two columns is open only at its south end.
The tree builder joins its buffers in straight lines, and global route took every branch
that crosses a column round the column's south end. A session of its own read the fast
corner after global route::

    clkbuf_3_7_0_clk_regs/Y (BUFx24_ASAP7_75t_L)      121.2 fF   24.8   148.1
    clkbuf_leaf_23_clk_regs/Y (BUFx24_ASAP7_75t_L)      25.7 fF  309.7   457.8
    -237.7   slack (VIOLATED)  u_engine/u_scan/table_word[2]$_DFF_P_/D

The route guide of the output SRAM 0 clock ran from its buffer at (105.5, 108.7) down to
y = 31, east under the macro and 84 um up the channel on M3, about 200 um for a pin 40 um
away. The SRAM buffer placed at the pin put that wire on the trunk net, and placed at the
leaf's driver put it on its own output, where the pin saw 392 ps of slew.

Fix
---

``slice_cts_repair.tcl`` now does three things after the tree (commit 721021e):

* a tree branch whose driver reaches its child only round a macro is fed through a
  buffer at the mouth of the child's channel, below the higher south end of the macros
  on either side, and further down until the driver reaches it directly (12 buffers);
* an SRAM clock buffer takes the nearest register leaf on its pin's side of the macro;
* the repair routes globally with the settings of the global route stage and repairs
  slew, setup and hold on those parasitics, hold at up to 50 endpoints a pass. Global
  route then routes without a repair of its own (``SKIP_INCREMENTAL_REPAIR``).

============================================ ============ ============ ============ =============
Run (global-route parasitics)                Setup WNS ps Setup TNS ps Hold WNS ps  Hold TNS ps
============================================ ============ ============ ============ =============
SRAM buffers at the pins, before repair      -276.5       -29,441      -237.7
SRAM buffers at the leaves, before repair                              -239.7
channel mouths, at the start of setup repair -669.7 (1)   -34,013      -109.0       -39,131
channel mouths, after setup repair           -157.6       -6,477       -109.0       -39,131
channel mouths, after hold repair                                      -65.2        -3,165
============================================ ============ ============ ============ =============

(1) ``u_engine/batch_rows[1][0]`` at the start of the setup repair, repaired in its
first iterations.

The setup repair ends at -157.6 ps on the counting lane's multiply
(``u_engine/u_count/u_lane/high_scaled[31]``), which had -7.4 ps on placement parasitics.
The hold repair with incremental global route took about a minute for each 16 endpoints
with one repair a pass. With 50 a pass it inserted 549 hold buffers on 2,017 endpoints and
left -65.2 ps (TNS -3,165 ps), after 2 hours and 10 minutes. The incremental route
after the legalization that followed then ended congested, and the stage stopped
without writing its database::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Elapsed time: 2:31:46[h:]min:sec. CPU time: user 9863.53 sys 336.98 (112%).

The hook now reports that error and goes on, so that the stage writes its database and
global route judges the congestion from the start. The repair's length on global-route
parasitics remains: hold repaired on placement parasitics after the setup repair is the
next trial. A copy of that trial was started in a build folder of its own and stopped
unfinished to give the machine back.

Resistance-aware global route
-----------------------------

Global route with ``-resistance_aware`` and the tree's non-default rules taken off the
clock nets stopped again in the repair's incremental reroute, this time on a signal net::

    [ERROR GRT-0183] Net u_engine/net13316: heap underflow during 3D maze routing.

It stays off.

Not run
-------

The slice of the frozen RTL has no clock tree database from these stages, and no global
or detailed route, ECO, GDS, views or sign-off run. The ECO stage (``make slice-eco``,
``flow/scripts/slice_eco.tcl``) has not been run. The routed slice of record remains that
of commit 52912bc, and its layout and views are not on the machine that ran these stages.
