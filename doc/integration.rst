Integration notes
=================

The partitioner is handed over as the top ``shp_top``, a block of 594.56 x 297.28 um in
ASAP7 that holds six placements of one slice abstract ``shp_slice`` (170.208 x 116.64
um). Slices 0 to 2 stand in the north row as placed (R0) and slices 3 to 5 in the south
row mirrored (MX), both facing a spine of 44 um between the rows. The ingress ports are
on the west edge, the egress ports on the east edge, the ring link crosses from north to
south, and the APB port sits on the north edge near the west corner.

Sources of the figures
----------------------

The figures come from the build of release 1.0, except where a section names the clean
build of commit adbf722. Each table names its build, and a figure that no run has given
is marked "not measured".

============ =========================================================================
Build        Contents
============ =========================================================================
release      ``make signoff`` on a clean clone of commit b8cc53c, which is release 1.0:
             slice and top routed to GDS, the sign-off runs of both levels and the scan
             shift simulations (runs record Clean build of release 1.0). The slice's run
             ends SIGNOFF OPEN with its misses in ``signoff/pending``. The top's run ends
             SIGNOFF FAIL only on pending rows under which nothing fails any more, and
             its open misses are setup at SS (-35.9 ps, and -1.0 ps at the output
             ``m1_axis_tvalid``), hold at FF (-10.7 ps) and data slew at SS (12 pins).
adbf722      ``make signoff`` with an empty build folder on commit adbf722, which adds
             the handshake repair of the register file across a core reset: both levels
             routed to GDS, their sign-off runs, the scan shift simulations and the
             project's checks (runs record Clean build of commit adbf722). Both sign-off
             runs end SIGNOFF OPEN, the top's on setup at SS (-64.8 ps), clock slew at
             TT (94.5 ps on one leaf net) and data slew (1 pin), with hold met. The
             repair on the routed top of commit 21bfe6f, on the same build, leaves the
             top's run open on setup at SS alone (-5.1 ps), with hold met, and changes
             no flop, so the chains are as in that build (runs record Top repair on the
             ECO's routed wires).
============ =========================================================================

Pins and budgets
----------------

Every input is modelled as driven by a ``BUFx4_ASAP7_75t_R``, and every minimum input
and output delay is 0. The external delay is the time that the neighbour takes of the
943 ps period. Spans are measured from the lower left corner of the die, on the routed
top of the release build.

===== ===== ========================= ==================================== ========== ========== =====
Edge  Layer Span (um)                 Ports                                Clock      Outside    Load
===== ===== ========================= ==================================== ========== ========== =====
west  M4    y = 48.7 to 248.6         ``s0_axis_*`` above y = 148.6,       ``clk``    380 ps     4 fF
                                      ``s1_axis_*`` below
west  M6    y = 127.8 to 169.5        ``clk`` (y = 148.62), ``rst_n``,     see below  see below
                                      ``scan_en``, ``scan_in[15:0]``
east  M4    y = 48.7 to 248.6         ``m0_axis_*`` above y = 148.6,       ``clk``    470 ps     15 fF
                                      ``m1_axis_*`` below
east  M6    y = 128.0 to 169.3        ``scan_out[15:0]``                   see below  see below  4 fF
north M5    x = 4.3 to 63.7           ``apb_pclk`` (x = 4.33),             apb_pclk   4 ns       4 fF
                                      ``apb_presetn``, the APB port
north M7    x = 32.5 to 562.0         ``ring_in[519:0]``                   ``clk``    425 ps
south M7    x = 32.5 to 562.0         ``ring_out[519:0]``                  ``clk``    425 ps     8 fF
===== ===== ========================= ==================================== ========== ========== =====

The ready of each AXI4-Stream port has the budget of its data in the other direction.
``s*_axis_tready`` leaves with 380 ps outside and a 4 fF load, and ``m*_axis_tready``
arrives with 470 ps outside. In the shift mode every port on ``clk`` has 40% of the 10 ns
period each way, and the APB ports keep 4 ns.

Clock
-----

``clk`` enters on the west edge on M6 at y = 148.62 um, in the middle of the spine, and
``apb_pclk`` on the north edge on M5 at x = 4.33 um. Every port budget counts from the
mean clock arrival at the top's own registers, at each corner, and the chip's clock
distribution must deliver ``clk`` to the neighbours' port registers within 30 ps of that
mean, at SS and at FF. The table gives the arrivals after the edge at the ``clk`` pin.

============================================ ============ ============
Arrival after the ``clk`` pin (ps)           release, SS  release, FF
============================================ ============ ============
mean of the top's registers                  667.9        424.0
earliest to latest top register              632.1 to     405.3 to
                                             699.8        480.7
ingress registers, mean                      663.6        420.5
egress registers, mean                       672.4        428.9
ring stations, mean                          667.8        424.1
slices' ``clk`` pins                         396.2 to     254.9 to
                                             402.2        259.6
slices' registers, mean                      675.6 to     440.2 to
                                             681.6        444.9
window for the neighbours' port registers    637.9 to     394.0 to
                                             697.9        454.0
============================================ ============ ============

The figures are those of ``top_timing_final.rpt`` of the release build, on extracted
parasitics, and its sign-off run reads the same means (667.9 ps at SS, 512.0 ps at TT
and 424.0 ps at FF). A slice's registers see ``clk`` at its pin plus its own insertion
delay, 279.4 ps at SS and 185.3 ps at FF in the latency files of the routed slice, which
the flow balances against. The slice's own sign-off run reads a mean arrival of 309.3 ps
at SS and 195.9 ps at FF, and the difference from the latency files has not been
traced. The window at TT is not given, since the budgets are timed at SS and FF only.

The slices' registers see ``clk`` within 6.0 ps of each other, 7.7 to 13.7 ps after the
top's mean at SS and 16.2 to 20.9 ps after it at FF. Sign-off reads a port register skew
of 27.8 ps at SS, 28.5 ps at TT and 27.9 ps at FF against the limit of 47.15 ps, the
largest at a register of egress lane 0.

The APB budgets count from the mean arrival at the APB registers, 72.3 ps at SS,
52.8 ps at TT and 42.0 ps at FF in the release build's sign-off run.

Ring link
---------

``ring_out`` is ``ring_in`` delayed by exactly two ``clk`` cycles, which the top's
testbench measures in every run (2 cycles in the sign-off run of the release build). The
link has two register stations and no reset, so neither reset stops it.

=========== ========================================== ===================================
Station     Registers                                  Place
=========== ========================================== ===================================
0           ``u_ring.g_group[*].station_0``, behind    a band 3.24 um tall across the
            ``ring_in``                                middle of the spine, each bit under
                                                       the column over which its pin lies
1           ``u_ring.g_group[*].station_1``, in front  the same band
            of ``ring_out``
=========== ========================================== ===================================

The pins spread the bits over the three slice columns in equal runs, the lowest bits in
the west column, so the columns carry 174, 173 and 173 bits. Both stations of a bit lie
under its column, and a bit runs from its north pin to its south pin within one column.
Each side has 425 ps outside. In the release build's sign-off run the ring inputs meet
hold with 63.2 ps to spare at SS and 32.5 ps at FF.

Resets
------

Both resets are asserted asynchronously and released through a two-stage synchronizer
of ``DFFASRHQNx1`` cells on their own clock. Each must be held low for at least four
cycles of its own clock, with that clock running (interface specification, section
Resets).

=============== ============ =============== ==========================================================
Reset           Clock        Low at least    Release
=============== ============ =============== ==========================================================
``rst_n``       ``clk``      4 cycles        the top's logic and every slice leave reset on one edge,
                                             the fifth after ``rst_n`` rises: two in the synchronizer,
                                             then the spine stage, the column stage and the slice's own
                                             reset register
``apb_presetn`` ``apb_pclk`` 4 cycles        the APB block leaves reset after the second edge, and
                                             the core side of the register handshake after the third
                                             ``clk`` edge, so ``clk`` must run during it too
=============== ============ =============== ==========================================================

The release count follows from the RTL of ``shp_reset``. An edge that comes within the
synchronizer's recovery window may add one. The two resets may come in either order,
alone or together, and the interface specification gives the outcome of each case for
an APB access. On ``rst_n`` the ports' ``tready`` and ``tvalid`` go low in the cycle of
the assertion, and on ``apb_presetn`` ``apb_pready`` does. The SDC bounds each reset from
its port to its synchronizers' pins by one core period (943 ps), with no removal check. In
the shift mode both resets are held high.

Power
-----

Power is counted at TT (0.7 V) over the testbench's workload run, at the top from 600 ns
on, once the traffic has started. The top counts each slice at the power of the slice's
own run. Each rail carries the current below.

====================================== ========= ================ ==========================================
Consumer                               Power     Each rail        Run
====================================== ========= ================ ==========================================
one slice                              72.1 mW   103 mA           sign-off run of the slice, release
top, sustained traffic from 600 ns     470.1 mW  672 mA           sign-off run of the top, release
top's own cells, sustained traffic     37.4 mW   53 mA            the same sign-off run
====================================== ========= ================ ==========================================

At 672 mA a bump carries 9.3 mA on average. A slice draws its 103 mA on each rail over
170.2 x 116.6 um, so a bump over the slices carries about 13.0 mA.

Static IR drop is limited to 3% of the supply on each rail, shared as 1.0% inside the
slice and 2.0% at the top, because the drops of the two levels add.

======= ======= ===================== =====================
Level   Limit   VDD, sign-off run     VSS, sign-off run
======= ======= ===================== =====================
slice   1.0%    0.70%, 4.9 mV         0.76%, 5.3 mV
top     2.0%    0.96%, 6.7 mV         1.30%, 9.1 mV
======= ======= ===================== =====================

The figures are those of the release build, on the grids of the runs record Power grid
of both levels.

The static IR analysis of the top holds each bump at the supply voltage, as a 16 um pad
over the four M9 straps of its rail beneath it, so the chip's bump plan must give the
top at least the bumps below. The top's sign-off figures rest on this plan. A sparser plan
has not been analysed, and the drop in the package is outside these figures.
Coordinates are from the top's lower left corner.

===================== ===========================================================
Bump plan             Requirement
===================== ===========================================================
Pitch of each rail    50 um in x and in y
VDD columns           x = 9.78 + 50 i um, i = 0 to 11
VSS columns           x = 34.78 + 50 i um, i = 0 to 11
Rows of both rails    y = 25 + 50 j um, j = 0 to 5
Pad                   16 um square, with vias to every M9 strap of its rail under it
Count                 72 VDD and 72 VSS bumps
===================== ===========================================================

Layers
------

======= ============================================ ================================== ==================
Level   Signals                                      Supply                             Pins
======= ============================================ ================================== ==================
slice   M2 to M5                                     M1 and M2 rails, M5 straps, which  M5, south edge
                                                     are the slice's supply pins
top     M2 to M7, only M6 and M7 over the slices,    M1 and M2 rails and M5 straps in   M4, M5, M6, M7
        whose abstract blocks M1 to M5               the top's own rows, M6 and M7
                                                     straps, M8 mesh, M9 straps under
                                                     the bumps
======= ============================================ ================================== ==================

Neither level puts a signal on M8 or M9, and M1 carries no signal wire in either. The
routed wire by layer is:

====== =============== ===============
Layer  slice, release  top, release
====== =============== ===============
M2     64,043 um       249,319 um
M3     102,656 um      225,900 um
M4     42,200 um       209,043 um
M5     34,636 um       98,545 um
M6                     92,683 um
M7                     158,119 um
====== =============== ===============

The figures are those of the sign-off runs.

Scan
----

``scan_en`` is 0 in the functional mode. In the shift mode ``clk`` and ``apb_pclk`` run
at 10 ns (100 MHz), ``scan_en`` is 1 and both resets are held high. SI takes QN of the
flop before it in the slices and in the top, so the shift data is inverted at every
stage. The scan ports are timed
at 40% of the period each way: 377.2 ps for ``scan_en`` and ``scan_in[14:0]`` in the
functional mode, and 4 ns in the shift mode. ``scan_in[15]`` and ``scan_out[15]`` are
timed on ``apb_pclk``.

======= ============================================ ================
Chains  Path                                         Flops
======= ============================================ ================
0 to 3  chain *n* of slices 0, 1 and 2 in series     3,165 or 3,168
4 to 7  chain *n* - 4 of slices 3, 4 and 5           3,165 or 3,168
8 to 14 the top's ``clk`` flops                      1,288 or 1,289
15      the top's ``apb_pclk`` flops                 84
======= ============================================ ================

Each chain enters at ``scan_in`` *c* on the west edge and leaves at ``scan_out`` *c* on
the east edge. A slice's four chains hold three of 1,055 flops and one of 1,056, 4,221 in
all, and the top's own chains hold 9,106 flops. A full load takes 3,168 shift cycles,
31.7 us at 100 MHz. The figures are those of the clean build of commit adbf722, whose
shift simulation passes through all 16 chains (``make top-scan-shift``) and through the
slice's four chains (``make slice-scan-shift``).

Slice port budgets
------------------

The slice's budgets are derived for its worst placement, slices 2 and 5 at the east end
of each row, as R0 and as MX. Both placements face the spine with their south edge, so one
set of numbers serves every instance. Each column has its link station and its lane
station in the spine right under the slice's pins, so no wire from a station to a slice
pin is longer than the spine's 44 um. The figures are worked for 70 um as margin.

The top's share of a registered port at SS with the late derate is 65 ps of station clock
to output, 9 ps of wire resistance, 4 ps of derate and 30 ps of port register skew, about
108 ps. The budgets give 60% of the period to the outside of the slice, so the
slice has 377 ps for a path from its pin to a register, which needs about 130 ps.
``out_ready`` is the only input that is not registered at the pin. It drives the enables of
the lane registers, and its source is the lane station's registered ready, so its outside
share is cut to 250 ps and the slice keeps about 610 ps for that fanout. ``rst_n`` comes
from the column's reset stage, which stands in the spine at the middle of its column under
the two slices' reset pins, so its outside share is cut to 250 ps as well. Its path into
the slice's reset register is asynchronous and bounded by one period with the clock
latency left out at the capture end, so the slice's insertion delay comes on top of the
outside share there.

=============================================== ========== ================ ================ ========= ====
Ports                                           Mode       Input ns         Output ns        Driver    Load
=============================================== ========== ================ ================ ========= ====
``in_valid``, ``in_close``, ``in_row``,         func       0.0 to 0.566                      BUFx4     14 fF
``cfg_*``
``out_ready``, ``rst_n``                        func       0.0 to 0.250                      BUFx4     14 fF
``in_ready``, ``out_*``, ``stat_*``             func                        -0.040 to 0.566            14 fF
``scan_*``                                      both       40% of period    40% of period    BUFx4     32 fF
every other port                                shift      0.0 to 4.0       -0.040 to 4.0    BUFx4     14 fF
=============================================== ========== ================ ================ ========= ====

The minimum output delay of -40 ps covers a station's 8 ps of hold and a clock that
arrives up to 30 ps late there. The load is 70 um of wire at 0.19 fF/um and one flip-flop
pin. The same figures stand in the slice's budget file and in its sign-off configuration.

Estimates
---------

The platform's SRAMs (``fakeram_256x128`` and ``fakeregfile_64x64``) have a typical
Liberty view only. The flow and sign-off use it at SS and at FF, with a derate of 10%
on the SRAMs in place of the 5% of the cells. These figures rest on it and are
estimates:

* every timing path that starts or ends at an SRAM pin inside the slice, among them the
  slice's worst hold path (-1.5 ps at FF, from the link's skid buffer into the staging
  SRAM's write data);
* the slice's clock tree, which loads the SRAM clock pins with the typical view's
  capacitance at every corner, and thereby the slice's insertion delay of 279.4 ps at SS
  and 185.3 ps at FF and the top's clock figures above;
* the power of the SRAMs, 52.1 mW of the slice's 72.1 mW, and with it the supply
  currents and every static IR figure of both levels. Sign-off adds the specification's
  3.0 mW for each 256x128 SRAM and 1.2 mW for each 64x64 SRAM to the typical view's power
  at the workload.

The slice's ports are registered at the pin, so no path between the top and a slice
passes an SRAM, and the top's timing rests on the SRAM views only through the slice's
insertion delay.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff`` from finished
results and runs no flow stage. Its inputs default to the routed results, the sign-off run
folders and the check outputs under ``build``, and ``HANDOFF_BUILD`` points them at another
build folder. A missing input stops the target with its path. The GDS, the routed
databases and the constraints must carry the sha256 that the sign-off run of their level
recorded, and the flow's ``6_final.spef`` of each level must be that run's extraction.
``LEVEL`` below stands for ``shp_slice`` or ``shp_top``, a results folder for
``build/LEVEL/results/asap7/LEVEL/base`` and a run folder for ``build/signoff/LEVEL``.

========================= =========================================== ====================== =============================================
View                      File in ``build/handoff``                   Made by                From
========================= =========================================== ====================== =============================================
Top GDS, slices merged    ``gds/shp_top.gds``                         ``top-gds``            top results, ``6_final.gds``
Slice GDS                 ``gds/shp_slice.gds``                       ``slice-final``        slice results, ``6_final.gds``
Slice LEF                 ``shp_slice/shp_slice.lef``                 ``handoff``            slice results, ``6_final.odb``
Slice Liberty             ``shp_slice/shp_slice_CORNER.lib``          ``handoff``            slice results, ``6_final.odb``, ``6_final.spef``
Slice outline             ``shp_slice/shp_slice.outline``             ``handoff``            slice results, ``6_final.odb``
Top LEF                   ``shp_top/shp_top.lef``                     ``handoff``            top results, ``6_final.odb``
Top Liberty               ``shp_top/shp_top_CORNER.lib``              ``handoff``            top results, ``6_final.odb``, ``6_final.spef``,
                                                                                             and the slice Liberty above
Netlists                  ``netlist/LEVEL.v``, ``netlist/LEVEL.pg.v`` ``signoff``            run folder, ``layout/final.v``, ``final.pg.v``
SPEF at SS, TT, FF        ``spef/LEVEL_SS.spef`` and so on            ``signoff``            run folder, ``parasitics/SS.spef`` and so on
SDC by mode and corner    ``sdc/LEVEL_MODE_SS.sdc`` and so on         ``signoff``            run folder, ``timing/MODE/SS/effective.sdc``
Constraints as written    ``constraints/``                                                   ``constraints/`` of the checkout
Pin order                 ``pins/shp_slice.pins``, ``shp_top.pins``                          ``flow/`` of the checkout
Sign-off reports          ``signoff/LEVEL/``                          ``signoff``            run folder
Flat timing, port slack   ``checks/flat_timing/``                     ``port-slack``         ``build/flat_timing``
Scan shift                ``checks/scan_shift_slice/``,               ``slice-scan-shift``,  ``build/shp_slice/scan_shift``,
                          ``checks/scan_shift_top/``                  ``top-scan-shift``     ``build/top_scan_shift``
Four-state reset          ``checks/reset_x/``                         ``reset-x``            ``build/reset_x``
Utilization, SLVT share   ``checks/utilization_LEVEL.log``,           ``handoff``            results, ``6_final.odb`` of each level
                          ``checks/vt_share_LEVEL.log``
========================= =========================================== ====================== =============================================

The Liberty files are written one corner per session, ``slow`` at SS, ``typical`` at TT
and ``fast`` at FF. The slice's come from the abstract stage's own script
(``make top-abstract`` into ``build/handoff/shp_slice``), the top's from
``flow/scripts/handoff_top_abstract.tcl``. Both read the functional SDC of their level
without its ``set_driving_cell`` and ``set_load`` lines, with the routed clock tree
propagated and ``scan_en`` free, so the views hold the scan arcs as well. Each view gives
its level's clock tree as clock tree path arcs at its ``clk`` pin, and its
clock-to-output arcs count from that pin. ``write_timing_model`` leaves the constraints'
5% derate out of the setup and hold checks at the inputs, while a derate at the level
above scales only the delay arcs, so ``flow/scripts/view_input_checks.tcl`` takes each
input's checks again from its slack with the derate in place and writes them over the
tool's (runs record Slice views without the derates on their input checks). A check that
an exception sets, such as ``rst_n`` under its maximum delay, stays as written. ``write_timing_model`` declares ``VDD`` and
``VSS`` as plain input pins of no capacitance.

Sign-off extracts once with the kit's single RC deck and writes the same SPEF for each
corner. The slice's SPEF has ``|`` as its divider and keeps the slashes in a few clock
net names, so an OpenSTA session must run ``sta::set_path_divider |`` before
``read_spef``. The SDC of each mode is given at each corner because the port delays count
from the register nearest the mean clock arrival, which is found at each corner. The
sign-off reports leave out the run's databases, DEF, GDS, SPEF, CSV and AIG or BLIF
data, its compiled simulators and its copies of the kit's Liberty.

``build/handoff/sources.txt`` names the inputs, the checkout and both sign-off verdicts,
``readback.log`` holds the read-back of every LEF and Liberty file with the order of the
clock-to-output arcs across the corners and the count of slices in the top's GDS, and
``manifest.sha256`` covers every file. ``make handoff-bad`` shows that each of these
checks fails on a spoiled input.
