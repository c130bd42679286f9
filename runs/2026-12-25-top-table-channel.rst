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
