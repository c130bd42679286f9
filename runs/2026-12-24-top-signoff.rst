Top GDS, first sign-off run of the top and flat timing
=====================================================

Runs: ``make top-gds`` on the routed top of commit eabce67 with the GDS of the frozen
RTL's routed slice (runs record Slice of the frozen RTL to GDS and its sign-off run),
``signoff run signoff/shp_top.toml -j 12 --record``, ``make port-slack`` (which runs
``make flat-timing``), ``make flat-timing-bad`` and ``make utilization``, at commits
47ae417 and later. The top was not rebuilt: its abstract, tree, routing and hold repair
are those of the slice's clock tree database of commit 37dead0.

GDS
---

The merge took 17 s, found no orphan cell and left the SRAMs empty, as the platform has
no layout for them (``GDS_ALLOW_EMPTY``)::

    [INFO] GDS_ALLOW_EMPTY=fake.*
    [INFO] No orphan cells in the final layout

Sign-off configuration
----------------------

The first run failed structure and crossings on the configuration. Egress port 1 carries
the lanes of slices 4 to 7, so with six slices its lanes 2 and 3 are tied low (308
constant outputs), and the ingress reads one keep bit a row and the APB block no byte
address (122 unread inputs). The APB handshake and the two resets had no entries (2,507
crossings). Both groups pass with the ``[[allow]]`` and ``[[crossing]]`` entries of commit
47ae417, in a run of their own (``--only structure,crossings``)::

    PASS  structure    7 of 7 items passed, 38 s
    PASS  crossings    7 of 7 items passed, 58 s

Sign-off run
------------

With every miss of the first run entered in ``signoff/pending``, the second run took
36 min 45 s at 12 cores, most of it in drc, and ended OPEN::

    OPEN  drc          3 of 9 items passed, 2195 s
    SIGNOFF OPEN shp_top (not signed off): 18 passed; open: gatesim, macros, routing, ir, drc, lvs, slack, clocks, electrical, levels, goals

=============================== ======================================================= =========
Item                            This run                                                Limit
=============================== ======================================================= =========
setup, func, SS                 -67.6 ps, m0_axis_tready to an egress clock gate, 308    0
                                endpoints, TNS -4,559 ps
hold, func, SS / TT / FF        -103.2 / -83.7 / -70.9 ps, slice outputs into the lane   0
                                stations, 1,737 to 2,366 endpoints
clock slew, TT                  225.1 ps at egress output registers, 77 pins             60 ps
port register skew, SS          135.4 ps, 182 of 2,942 port registers                    47.15 ps
data slew, SS                   9,544 pins, worst 485 ns on SE pins                      320 ps
static IR, VDD and VSS          11.49%, 13.01% at the slices                             2%
routing and lvs                 51 shorts in the router's check, 36 in lvs                clean
drc                             476 M6.W.2, 92 V7.M7.EN.1, 11 spacing markers    clean
slice LEF                       11 obstruction layers differ from the LEF routed with    equal
power                           450.8 mW
=============================== ======================================================= =========

The causes, as far as they were read:

* The top was balanced and hold-repaired against the slice's clock tree abstract of
  commit 37dead0. The routed slice's views give other output and clock timing, so the
  lane stations miss hold, and its LEF differs in its obstruction layers. The top must be
  built again on the routed slice's views.
* ``scan_en`` is held at 0 by case analysis in the top flow, so ``repair_design`` never
  buffered its net, and its 9,000 SE pins see microsecond slews. It needs a buffer tree
  of its own, with the case analysis left off in the repair, as in the slice.
* The routing, lvs and metal spacing misses are the 351 violations that the top's
  detailed route left after four passes (commit eabce67).
* M6.W.2 and V7.M7.EN.1 come from the top's power grid (M6 strap width and the V7 via
  arrays), and the drop from the grid between the bumps and the slices' M5 straps.
* gatesim fails in all 24 runs, from random and all-ones starts: the slice RTL's
  assertion at ``shp_batch_engine.sv`` line 450 (scatter write before the drain has read
  the previous batch) fires in ``u_slice_2`` with the top as gates, while the top's RTL
  bench passes. Not traced.
* The levels check stays open because the slice's own run is OPEN.

Flat timing
-----------

``make port-slack`` ran the flat sessions in sta, the top's netlist with each of the six
slices as the slice's own netlist and SPEF, on the parasitics of the two sign-off runs.
The slice's sign-off SPEF has ``|`` as its divider, and the first try found none of its
298,818 names, because sta keeps the slash of the flat netlist's escaped names escaped.
``flat_timing.py`` now reads such a SPEF from a copy with ``/`` as its divider (commit
47ae417), and ``make flat-timing-bad`` still fails the missing, broken and stale SPEF and
the garbled line::

    flat_timing.py failed the missing, broken and stale SPEF and the garbled line

=============== ============ ============ =========== =============
Flat session    Setup WNS ps Setup TNS ps Hold WNS ps Hold TNS ps
=============== ============ ============ =========== =============
func, SS        -149.8       -13,919      -180.9      -178,926
func, FF        +47.2        0            -102.8      -158,727
shift, SS       +145.9       0            -180.9      -178,926
shift, FF       +546.8       0            -102.8      -158,727
=============== ============ ============ =========== =============

The slice alone, from the same SPEF, gives -149.8 ps setup at SS and -9.1 ps hold at FF,
so the setup miss is the slice's own. The worst flat hold is on the ring's first stations
(``u_ring.g_group[0].station_0[18]``, -180.9 ps at SS), whose clock arrives about 900 ps
after the ring inputs' reference. That path is not judged by the top's own run, which
reads -103.2 ps at worst, and its cause is not traced.

``port_slack.py`` compared 2,600 port slacks and found 607 more than 20 ps worse flat than
alone, nearly all hold at SS on the slice outputs into the lane stations::

    func_SS   hold  out_dest[2]            output u_slice_3      -92.0     131.9   -223.9  FAIL
    FAIL func_SS hold clk: -104.9 ps flat at u_slice_3, 26.2 ps alone, 131.1 ps worse
    port_slack: FAIL, 2600 comparisons, 607 problems

This is the top's tree balanced against the clock tree abstract of 37dead0, as in the
top's own run.

Utilization
-----------

``make utilization`` on both routed databases, on the specification's basis of standard
cells and macros over the core::

    utilization: cells over free area 47.5%, cells and macros over core 61.1%
    FAIL utilization shp_slice: 61.1% of cells and macros over the core, target 54% +/- 2 (47.5% of the free area)
    utilization: cells over free area 14.5%, cells and macros over core 72.1%
    FAIL utilization no target for shp_top: 72.1% of cells and macros over the core

The slice's 54% is the figure at the start of the flow. Taps, the tree, scan and the
repairs add 7 points by the routed database, so the check fails the routed slice plainly.
The specification gives the top no figure, and that check fails for that reason.

Scan shift
----------

``scripts/top_scan_shift.sh`` passed on all 16 chains of this top with the slice clock
tree database of commit 37dead0, in 3 min 21 s (commit b0caf03, and again after its cell
models moved out of ``tb/models``, where ``scripts/reset_x.sh`` read them too and failed
``make test``). It was not run with the routed slice's netlist::

    chain 15: 84 flops, 3069 bits checked at scan_out, 0 wrong
    PASS scan shift: 16 chains
