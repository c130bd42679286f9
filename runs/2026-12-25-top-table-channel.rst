Top on the slice of the 24 um table channel
===========================================

Runs: ``make top-gds TOP_SLICE_ODB=build/shp_slice/results/asap7/shp_slice/base/6_final.odb``
on the slice of runs record Slice with a 24 um table channel, from the slice's views to
GDS, at commits 449d224 (stopped after the tree) and 36cb32d, and its sign-off run
``signoff run signoff/shp_top.toml -j 14 --record``. Before it, two starts of the top of
the earlier slice from its global route stopped in the new port hold repair.

Port hold repair at global route
--------------------------------

The repair now covers every input port and every output of the slices, at registers and
at slice inputs, and a path from a slice takes only as many buffers as its setup slack
allows. Two starts stopped on the way:

* Reading every slack of a round before inserting did not make the repair fast. With
  global-route parasitics each ``insert_buffer`` legalized its buffer at once, more than
  2 s a buffer; a session stopped in ``Opendp::legalCellPos`` showed it. The stage was
  stopped after 48 minutes in its first round.
* With placement parasitics during the insertions, 100 buffers took 152 ms, but the
  flow's legalization after the repair then stopped in the router's callback::

      Signal 11 received
       2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
       3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
       6# dpl::Opendp::updateDbInstLocations()

  The buffers now go in within ``global_route -start_incremental`` and
  ``-end_incremental``, so that the router knows the new nets. A session on the routed
  top's global route then legalized and routed 1,810 buffers, 78 s for the repair.

Slice latency for the balance
-----------------------------

The first start on the new slice's views balanced the tree against no slice latency:

    shp_top timing after cts_unrepaired, slice clock latency slow 0 ps (the view gives
    206.9 to 504.8, from a slice without its tree), fast 389.0 ps
    worst slack max -389.4

The flow took the views' longest clock tree path as the slice's latency and treated one
over half a period as a slice without its tree. That path ends at output SRAM 1's clock
pin (511 ps at SS), while the slice's budgets count from the mean arrival at its
registers. On the slice of commit b0694bc the same rule gave 440.4 ps, over the registers'
mean, which is why that top's slices saw clk about 104 ps before the top's mean at SS
after routing. The clock tree stage now measures the mean arrival at the slice's
registers on the routed slice with its SPEF, one session a corner, without the clock
port's driving cell, as for the views: 280.8 ps at SS and 186.5 ps at FF.

Result
------

=============================== ============ ============ ========== ==========================
Stage                           setup (ps)   TNS (ps)     hold (ps)  note
=============================== ============ ============ ========== ==========================
detailed placement              +3.4         0            -0.1
clock tree, before repair       -346.1       -11,166      -123.3     slices -15 to +1 ps at SS,
                                                                     +19 to +49 ps at FF
clock tree                      -153.5       -1,194       -1.9       6,292 hold buffers
                                                                     (15,167 before)
global route                    -115.0       -1,113       -81.0      3,161 port hold buffers,
                                                                     1,146,122 um
detailed route                                                       0 violations, 10 passes,
                                                                     69 minutes on 14 threads
final, extracted                -104.1       -3,059       -76.0
=============================== ============ ============ ========== ==========================

At global route 1,533 endpoints from the ports and slices were short of the 15 ps margin,
3 were held back by their setup slack, and the worst of them ended at +3.4 ps; the
hold misses left are on paths from the top's own registers. After routing the slices'
port registers see clk 21 to 88 ps before the top's mean at SS (the west column, nearest
the clock's entry, 88 ps) and 28 ps before to 27 ps after it at FF.

Sign-off
--------

``signoff run signoff/shp_top.toml -j 14 --record`` on this top, with the pending rows of the
top of commit 2af1cf2. A first start stopped at once, since the slice's hand-off views
(``build/shp_slice/views``) had not been written for the new slice; they were written by
the recipe of ``make slice-views`` (``make top-abstract`` into that folder) and the run
started again::

    SIGNOFF FAIL shp_top (not signed off): 21 passed; failed: gatesim, drc, clocks,
    electrical; open: ir, slack, levels, goals; not applicable: frozen, antenna,
    rebuilt, faults, record
    fail rule/V8.AUX.1: 18 of 'V8 must be inside M8 and M9' at (384.43, 59.52) in shp_top,
    (384.43, 59.64) in shp_top, (384.43, 59.75) in shp_top and 15 more; stock blocks have none

The failures beyond the open items are 28 pending rows under which nothing failed any more
(all 24 gate-level simulations now pass, with the preset reset stages at both levels),
changed figures of listed items, and the 18 V8 vias, which reach 4 nm past a strap edge at
x = 384.432 um. The pending rows now follow this run.

=============================== ============================ ============================
Item                            top of 2af1cf2               this top
=============================== ============================ ============================
setup, func SS                  -140.9 ps, 262 endpoints     -101.5 ps, 206 endpoints
hold, func SS                   -62.5 ps, ring_in            -76.0 ps, 538 endpoints,
                                                             u_slice_0/out_row[5]
hold, func FF                   -40.6 ps                     -46.3 ps, 783 endpoints
gate-level simulation           24 of 24 fail                all pass
static IR, VDD and VSS          9.71% and 10.37%             3.49% and 4.16%
port register skew              93.5 ps at SS, 81.5 at TT,   58.3 ps at SS, 92 registers;
                                74.7 at FF                   met at TT and FF
clock slew, TT                  218.2 ps, 142 pins           163.5 ps, 97 pins
data slew                       366 pins at SS, 26 at TT,    24 pins at SS, 1 at TT,
                                25 at FF                     met at FF
drc                             pass                         18 V8 vias
lvs, routing                    pass                         pass
power                           451.2 mW                     453.1 mW
=============================== ============================ ============================

The top's scan shift simulation passes on this top (16 chains, 32,605 flops).

Flat timing and port slack
--------------------------

``make port-slack``, which runs ``make flat-timing`` first, on the sign-off runs of the
slice of commit 91241d9 and of this top:

====== ====== ============ ============ ============ ============
Mode   Corner setup (ps)   TNS (ps)     hold (ps)    hold TNS (ps)
====== ====== ============ ============ ============ ============
func   SS     -168.63      -22,356      -75.71       -14,709
func   FF     +113.15      0            -46.19       -17,083
shift  SS     +142.39      0            -75.71       -14,709
shift  FF     +540.87      0            -46.19       -17,083
====== ====== ============ ============ ============ ============

The worst setup path is the slice's own (the drain into the offset SRAM), and the worst
hold paths are those of the top's sign-off run. The port comparison found 858 problems
in 2,600 comparisons (607 on the previous pair), the worst the hold of ``out_dest[4]`` at
``u_slice_0``, 156.0 ps worse flat (15.3 ps) than alone (171.3 ps): the west column's
slices see clk 88 ps early after routing, and the lane stations' skid registers take
their outputs.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was started in a fresh clone of commit 47128ad at a low priority beside
these runs. It rebuilt the slice from synthesis, and its databases up to the filled,
routed slice (``1_synth.odb`` to ``5_3_fillcell.odb``) have the same SHA-1 as those of the
slice above, which was built in a worktree with the channel width on the command line.
The run was then ended in the slice's ECO, when a kill of another run by a pattern of its
command line also matched this run's step shell; the rest of ``make signoff`` did not run.
