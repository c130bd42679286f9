Top scan chains, clock tree and routing
=======================================

Runs: ``make top-cts`` five times while its scripts were changed, ``make top-grt`` twice,
and ``make top-final`` at commit 675e1a7 twice, the second time with the route settings
of the commit that adds this record. Four threads run up to the clock tree and eight
from global route on. The slices are the abstract of the slice with its clock tree
(the slice's ``4_cts.odb`` from the runs of the record Slice scan chains, clock tree and
global route, copied into ``build/shp_top/slice_source``),
so the top was synthesized and placed again from it. ``make top-gds`` was not run. It
merges the routed slice's GDS, which does not exist yet, and checks for it after the
final stage, stopping with ``top gds: no slice GDS at ...`` while it is missing.

Scan chains
-----------

``top_scan_chains.tcl`` stitches the top's own chains ahead of the clock tree, removes
the 8,996 tie cells that held SI low, and buffers each chain at its pins::

    top_scan_chains: chain 8, 1274 flops, u_ingress.g_port\[1\].g_row\[3\].row_register\[1\]$_DFF_P_ to u_egress.g_lane\[5\].g_used.out_register\[129\]$_DFF_P_
    top_scan_chains: chain 15, 84 flops, u_apb.request_word\[4\]$_DFFE_PP_ to u_apb.prdata\[27\]$_DFFE_PP_

The first stitching cut one serpentine into seven pieces, which left most chains with
a head or tail 300 to 550 um from its pin: ``scan_out[8]`` was -1,338 ps before repair,
and the repair stalled at -549.9 ps on a chain's first SI. The flops are now dealt to
the chains in turn, so every chain runs from the west edge to the east edge. They are
also taken gate by gate, so that few shift paths cross from one clock gate's branch to
another. Chain 15 holds the ``apb_pclk`` flops, so ``scan_in[15]`` and ``scan_out[15]``
are timed on ``apb_pclk`` in both SDCs; on ``clk`` they made a false crossing of -1,120 ps.
The chain lengths are in the specification's scan section and in
``results/.../scan_chains.txt``. No shift simulation of the top was run.

Slice abstract
--------------

The first tree was built on the abstract of the placed slice, which has no clock tree.
Its ``clk`` pin then carries the whole clock net (861.9 fF at SS) and a clock tree path
of 3.0 ns. The tree builder drove six such pins, the flops next to them saw clk up to
3.65 ns late, and hold repair stopped at its buffer limit (``RSZ-0060``, 10,323 buffers).
``top-abstract`` now writes the views from the slice with its tree, with the clock
propagated, which gives 18.8 fF on ``clk`` and a latency of 409.8 ps at SS and 295.1 ps
at FF. A routed slice is named with ``TOP_SLICE_ODB`` (its SPEF beside it is read too)
and remains the source of the abstract from then on.

Clock tree
----------

``clock_tree_synthesis`` does read the slices' latency (the ``max_clock_tree_path`` of
the clk pin, the mean of rise and fall) unless it is given ``-no_insertion_delay``, and
builds a tree for the macros and one for the registers, balanced against each other.
``-balance_levels`` is obsolete in this version. With it the slices' port registers came
within -8.5 to +12.2 ps of the top's mean at SS, but every clock gate went on the slices'
early tree as well, and the gates' enable paths lost 330 ps (-330.6 ps on
``u_egress.g_lane[0].g_used.u_skid_gate.u_icg/ENA``).

The tree is now built with ``-no_insertion_delay`` and clock wires timed on M5, with the
slices on a buffer of their own. After the tree, ``top_clock_skew.tcl`` gives every leaf
net whose registers are early delay buffers up to the mean of the gated registers (946
buffers on 259 nets). Before that the ring's registers, which have no clock gate, saw
clk 116 ps before the stations. ``top_clock_balance.tcl`` then moves the slices' buffer
to the clk port, evens out the slices (three buffers before slices 1 and 4) and puts
delay buffers at the root of the top's tree::

    top_clock_balance: slices +247.3 ps at SS and +230.0 ps at FF from the top's mean
    top_clock_balance: 12 delay buffers of 25.6 ps at SS and 14.5 ps at FF before wire36199/A
    top_clock_balance: slices -54.2 ps at SS and +57.5 ps at FF from the top's mean

The buffers scale by 0.57 from SS to FF and the slice's latency by 0.72, so no count
brings both corners within 30 ps. The count makes the larger of the two errors least.
The SDC is read only after this, because a reference pin, once set, can't be moved, and
with the references of the tree before the balance the ingress registers were -155.8 ps
in hold.

======================= ======== ========== ======== ========== ============== ============== ==============
Stage                   WNS ps   TNS ps     Hold ps  Overflow   Top registers  Slices at SS   Slices at FF
                                                                at SS, ps      ps from mean   ps from mean
======================= ======== ========== ======== ========== ============== ============== ==============
placement               -32.8    -68.0      -22.2
clock tree, unrepaired  -336.2   -20,039.7  -144.3              886 to 1,070   -58 to -50     +20 to +74
clock tree, repaired    -79.2    -747.7     -6.3                891 to 1,075   -64 to -56     +20 to +74
global route, repaired  -107.3   -1,140.2   -42.6    0          833 to 1,029   -81 to +23     +3 to +49
detailed route, pass 0                               26,923 DRC
======================= ======== ========== ======== ========== ============== ============== ==============

Setup is at SS and hold at FF, with the project's SDC read after the tree, on placement
parasitics up to the clock tree and global-route parasitics after it. The hold repair
after the tree inserted 11,100 buffers at 3,257 endpoints. The flow's hold repair at
global route made no progress for 15 minutes after 330 iterations (-42.6 ps at the start,
-20.0 ps when it was stopped), so the repair there is now held to setup
(``top_grt_setup.tcl``) and the hold misses after global route stand.

The worst setup paths after global route are the enables of the egress clock gates::

    u_egress.g_lane[2].g_used.u_out_gate.u_icg/ENA   -107.3 ps

A gate sees clk at the root of its own branch, so its enable has the branch's latency
less than the registers that drive it. The egress registers are also the latest of the
tree (up to 1,075 ps at SS), since their gates' branches span up to 370 um, and the egress
outputs are next on the list.

Global route had no overflow, with 1.15 m of wire::

    M2             1544834        452822           29.31%             0 /  0 /  0
    M4             1529434        366558           23.97%             0 /  0 /  0
    M7             3153454        253588            8.04%             0 /  0 /  0

Detailed routing ran at eight threads. Its first pass in the run with the flow's 64
passes took 33 minutes and reported 20,837 violations at 90%, and that run was stopped.
The route stage is now limited by ``DETAILED_ROUTE_END_ITERATION = 1``, with no antenna
repair after it, so that the top reaches ``6_final.odb`` with its violations recorded.
The router takes that as its last pass index, so it ran pass 0 (26,923 violations, 28
minutes) and went on to pass 1. That run stopped with the session that ran it. It was
run again from the same global route at 14 threads (``TOP_DRT_THREADS``), and passes 0
and 1 took 2,624 s::

    Completing 100% with 5285 violations.
    [INFO DRT-0198] Complete detail routing.

The route stage then spent over 15 minutes in ``check_antennas`` (the kit has no antenna
rules), and the route, final and GDS stages had not finished when this record was
written, so no timing, DRC or sign-off figure of the routed top is in it.

Not run or not checked: the final stage, the merged GDS, the picture of the routed top
(``make top-picture-routed``), any sign-off run on the routed top, a shift
simulation of the top's chains, the slices' balance on the routed slice's views, and
the clock skew and port skew limits, which this tree misses (the egress registers reach
157 ps after the mean at SS).

Second run, to the final stage
------------------------------

The top was built again from an empty build folder, with the abstract of the slice's
clock tree stage of commit 37dead0 (latency 397.2 ps at SS, 306.8 ps at FF), the same
scripts up to global route, and the route stage of commit eabce67: passes 0 to 3 of the
detailed router at 10 threads, and the stage written before ``check_antennas``. The
final stage reads the SPEF once for each corner::

    Completing 100% with 22205 violations.   (pass 0)
    Completing 100% with 6285 violations.    (pass 1)
    Completing 100% with 5164 violations.    (pass 2)
    Completing 100% with 351 violations.     (pass 3)
    Elapsed time: 1:25:34[h:]min:sec. ... Peak memory: 24343768KB.

======================= ======== ========== ======== ========== ============== ==============
Stage                   WNS ps   TNS ps     Hold ps  Overflow   Slices at SS   Slices at FF
                                                                ps from mean   ps from mean
======================= ======== ========== ======== ========== ============== ==============
clock tree, repaired    -97.6    -919.1     -9.2                -7.3 to -2.0   +47.7 to +94.7
global route            -97.6    -1,224.4   -61.5    0          -48.8 to +28.8 +50.7 to +132.1
final, extracted        -75.4    -4,498.3   -68.7               -63.3 to -24.0 +31.8 to +76.4
======================= ======== ========== ======== ========== ============== ==============

The hold repair after the tree inserted 10,666 buffers. Global route had 1.14 m of wire
and no overflow, and detailed routing 1.05 m and 621,509 vias. The slices in the east
column (2 and 5) reach their clock 40 ps after the others at FF, at the far end of the
slices' own clock net. ``doc/images/top_routed.png`` is the routed top from
``make top-picture-routed``, with the slices drawn from their abstract.

Not run or not checked after the second run: the merged GDS (``make top-gds``), which
needs the routed slice's GDS, any sign-off run on the routed top, a shift simulation
of the top's chains, the slices' balance on the routed slice's views, and the clock skew
and port skew limits, which this tree misses.
