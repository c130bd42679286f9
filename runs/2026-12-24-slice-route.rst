Slice clock tree, routing and first sign-off run
===============================================

Runs: ``make slice-cts``, ``make slice-grt`` and ``make slice-route`` at four threads to
the clock tree and eight from global route, then the flow's final stage and
``signoff run signoff/shp_slice.toml -j 4`` on the routed slice of commit 52912bc.

SRAM clock pins on the register tree
------------------------------------

The tree builder gave the 12 SRAM clock pins a macro tree of their own, which arrived up
to 340 ps after the registers once routed. ``slice_cts_setup.tcl`` now takes the pins
off the clock net before the tree, and ``slice_cts_repair.tcl`` joins each one to the
nearest register leaf below the same root after it::

    slice_cts_repair: u_engine/g_buffer\[0\].u_histogram/u_macro/wclk on clknet_leaf_26_clk_regs, 6.2 um from its driver
    slice_cts_repair: u_engine/g_buffer\[0\].u_staging/u_macro/clk on clknet_leaf_3_clk_regs, 47.3 um from its driver

The tree is also built for M5 wires (``set_wire_rc -clock -layer M5``). The worst path
after the tree was then the counting lane's first multiply, fed from the link input's
skid multiplexer. Commit 52912bc registers the key ahead of the lane (count tail 10 of
10 cycles, close latency 83, batch period still 291).

Global route
------------

With the parasitics of global route, long nets on M2 and M3 made the placed slice miss
setup by 715 ps in a session of its own. With ``-resistance_aware`` the same database
gave -329 ps, so the flow now sets ``ENABLE_RESISTANCE_AWARE``. The remaining misses
after the repair of global route were the drain's search of the occupancy map
(``drain_buffer`` through the 256-bit map multiplexer into the next-destination encoder
and back to ``position``, -182 ps). Commit aeb754f searches a copy of the map one cycle
old, which the scan's trailing of the drain makes safe.

=========================== ============ ============ ============ ============
Stage (commit)              WNS ps       TNS ps       Hold ps      Overflow
=========================== ============ ============ ============ ============
clock tree (93afb0f)        -91.8        -691.4       -6.3
clock tree, SRAM pins       -46.3        -141.2       +4.6
  on leaves (142b35d)
placement (52912bc)         -1.6         -2.2         -4.6
clock tree (52912bc)        -1.3         -1.6         +9.4
global route (52912bc)      -122.9       -1,613       +10.0        0
=========================== ============ ============ ============ ============

Detailed routing of 52912bc converged in 20.7 minutes with no violations and 245,494 um
of wire. The final stage wrote the GDS.

First sign-off run
------------------

The run on that GDS passed lock, placement, grid, size, design, structure, crossings,
lvs, parasitics, corners, macros, exceptions, constrained, coverage, sdc, power, bench,
routing, drc, mutants and goals. It failed these, and each led to a change:

====================== ============================================================ ======================
Check                  Tool's line                                                  Change
====================== ============================================================ ======================
slack                  setup/func/SS: -0.18326 ns, drain_buffer to position[6]      map copy (aeb754f)
slack                  output_hold/func/FF: -0.006745 ns, 36 of 146 endpoints       open
electrical             slew/func/SS: 88 pins over, worst 0.4088 ns (at most 0.32)   open (1)
clocks                 slew/func/TT: 108.94 ps (at most 60), 104 of 3680 pins       open (1)
clocks                 port_skew/func/SS: 0.051067 ns (at most 0.04715), 1 register open
gatesim                fails from ones: histogram word 63 read and written at once  SRAMs idle in reset (bd8b673)
equiv, rtl             scan_out[0..3] and every register's next state differ        [[inserted]] (bd8b673)
ir                     drop/VDD: 4.3139 % (at most 1), 30.2 mV at an offset SRAM    second M5 strap set (0a0653c)
record                 runs/signoff.csv has no row for shp_slice                    recorded at the end
====================== ============================================================ ======================

The power run gave 68.7 mW for the slice, twice the estimate that sized the grid. The
drop is worst at the table SRAMs, whose current enters at one point of their M4 rails.

(1) Commit bd8b673 tried leaves of at most 12 sinks within 25 um and 20% slew and
capacitance margins in the repairs. With the second strap set they left global route
with 3 overflows (GRT-0116), also with M3 at a 0.15 reserve. Allowed to end with them,
global route took 1,209 s in ``repair_design`` (138 s before) and then over 20 minutes in
the first incremental reroute, and was stopped. Commit 76b38bb takes the leaves and
margins out again, so both slew misses stay open.

An ECO after detailed routing was tried in a session of its own on this slice: extracted
parasitics, ``repair_design`` and ``repair_timing`` under ``global_route
-start_incremental``, wires of the 362 changed nets destroyed, then ``detailed_route``.
The router reported 385,845 violations at 30% of its first iteration and was stopped.
The script was not kept, and the flow has no ECO stage yet.

Frozen RTL, second pass
-----------------------

The RTL of commit bd8b673 with the second strap set (32,200 cells after synthesis) was
taken through the flow again in a checkout of its own, on a build folder of its own.

=============================== ============ ============ ============ ============
Stage (files of commit)         WNS ps       TNS ps       Hold ps      Overflow
=============================== ============ ============ ============ ============
detailed placement (0a0653c)    -0.8         -0.8         -4.8
clock tree, 12-sink leaves      -10.1        -10.1        +8.6
global route, 12-sink leaves                                           3 (stopped)
clock tree (76b38bb)            -8.9         -9.2         +8.0
global route, resistance aware                                         0 (GRT-0183)
global route (8c7121c)          -74.6        -1,216       -317 (1)     0
=============================== ============ ============ ============ ============

(1) At the start of the hold repair after global route, on 1,902 endpoints, worst at the
write data of output SRAM 0 (``u_output/u_macro/wd_in[123]``). The repair moved 10
endpoints a round of about 1.5 minutes (-292 ps after 30 rounds) and was stopped.

With resistance weighting and the tree builder's own clusters, ``repair_design`` stopped
in its incremental reroute::

    [ERROR GRT-0183] Net u_engine/g_buffer\[1\].u_output/net13513: heap underflow during 3D maze routing.

Without it, the output SRAMs' clock pins, which hang on register leaves 35 to 43 um away,
arrive late enough with global-route wires to miss hold at every write data pin. The
next step is a clock buffer of their own at each SRAM's clock pin, on the nearest leaf's
parent net, so that the wire to the pin is short and the arrival can be set. The routed
slice that the sign-off runs and the top use is therefore still the one of commit
52912bc, whose drain, SRAM enables and grid predate the freeze.

Sign-off run of record
----------------------

``signoff run signoff/shp_slice.toml -j 4 --record`` on the routed slice of commit 52912bc, with the
configuration of commit bd8b673 and later (scan listed under ``[[inserted]]``), wrote
``runs/signoff.csv``. Equiv now passes, and rtl fails only where the frozen RTL moved past this
layout. Every failing item stands in ``signoff/pending`` with its figure::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  lvs          7 of 7 items passed, 98 s
    PASS  crossings    2 of 2 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 147 s
    FAIL  electrical   0 of 13 items passed, 148 s
    FAIL  slack        29 of 36 items passed, 148 s
    PASS  corners      11 of 11 items passed, 148 s
    PASS  macros       11 of 11 items passed, 205 s
    PASS  bench        11 of 11 items passed, 224 s
    PASS  exceptions   3 of 3 items passed, 281 s
    PASS  constrained  19 of 19 items passed, 281 s
    FAIL  clocks       6 of 10 items passed, 281 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  sdc          20 of 20 items passed, 282 s
    FAIL  rtl          4 of 6 items passed, 385 s
    PASS  routing      6 of 6 items passed, 450 s
    PASS  power        3 of 3 items passed, 485 s
    FAIL  gatesim      0 of 16 items passed, 645 s
    FAIL  ir           0 of 2 items passed, 645 s
    PASS  drc          3 of 3 items passed, 687 s
    PASS  mutants      2 of 2 items passed, 750 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL shp_slice (not signed off): 22 passed; failed: gatesim, rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
