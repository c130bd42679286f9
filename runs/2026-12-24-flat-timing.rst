Flat timing, port slack and utilization: trial on stand-in inputs
==================================================================

Sign-off times the top against the slice's Liberty view, so paths that cross a slice's
edge are judged twice on budgets and never whole. The project's own flat run reads the
top's netlist and the slice's netlist for each of the six instances, with each level's
parasitics (``read_spef -path`` for every slice), and times both modes at SS and FF in
``sta``, one mode and corner a session. A second check compares the slack of every slice
port in the flat run, worst over the six instances, with its slack in the slice's own run,
and a third measures the utilization of each level.

Runs: ``make port-slack`` (which runs ``make flat-timing`` first), ``make flat-timing-bad``,
``make port-slack-bad``, ``make utilization`` and ``make utilization-bad`` at commit
8ecd1f6, two threads, with the stand-in inputs below in place of the sign-off run folders
and the routed databases::

    make port-slack FLAT_TOP_RUN=build/flat_dev/shp_top FLAT_SLICE_RUN=build/flat_dev/shp_slice \
      FLAT_CLOCKS=ideal FLAT_OUT=build/flat_dev/run
    make utilization UTIL_SLICE_LAYOUT=build/flat_dev/shp_slice_3_place.odb \
      UTIL_TOP_LAYOUT=build/flat_dev/shp_top_3_place.odb

Neither level is routed, so **every figure here comes from placement parasitics and
ideal clocks on a stand-in, and none is a sign-off figure.**

The top's two SDCs in the working tree held a change not yet committed, which moves the
ports of scan chain 15 to ``apb_pclk``. A first run of the same sessions before that
change gave the same figures in ``func`` and in ``shift`` at SS.

Stand-in inputs
---------------

The placed databases of both levels were copied to ``build/flat_dev`` and written out in
the layout of a sign-off run folder by ``scripts/flat_standin.tcl`` (``make flat-standin``
does the same from the current databases):

============ ============================================ ====================================
Level        Placed database (sha256, first 12)           Written
============ ============================================ ====================================
slice        ``3_place.odb``, a999974933cf                 23 December 23:14, before c92197e
top          ``3_place.odb``, 4ed87068e31c                 23 December 22:54, before c92197e
============ ============================================ ====================================

Each netlist is ``write_verilog`` without the tap cells. The parasitics are
``estimate_parasitics -placement -spef_file`` with the platform's layer RC (``setRC.tcl``).
OpenROAD 26Q2 writes a SPEF only this way before routing, because its ``write_spef``
belongs to extraction and needs routed wires. The platform has one set of layer RC, so
the FF file is a copy of the SS file. Neither database has a clock tree, so the clocks
are ideal (``FLAT_CLOCKS=ideal``). The top's slices were placed from an earlier abstract
of the slice, and its netlist links the placed slice by the module name ``shp_slice``.

Flat timing
-----------

The flat session adds two things to the top's SDC. The slices' SRAMs get the 10% derate
of the slice's SDC, which the top's SDC cannot name. The kit's clock gate disables its
rising arc when ``ENA`` or ``SE`` is held at 1, and ``scan_en`` is held at 1 in
``shift``, so each SEQ Liberty file is read from a copy without that condition. Without
the copy, a trial session in ``shift`` at SS found 21,768 of 30,685 flop clock pins without
a rising edge while the worst slack stayed at 159.9 ps, so every session counts such pins
and fails on any.

Every loaded driver was annotated. The 802 drivers without parasitics have no load (the
slices' unused SRAM outputs, the unstitched ``scan_in`` ports and unused top inputs). A
net that crosses a slice's edge takes its wire from both files: the flat run gives
``g_slice[2].u_link_station.down_data[5]`` 1.584 fF of wire, the top's 1.484 fF and the
slice's ``in_row[5]`` 0.099 fF.

====== ====== ============ ============ =========== =========== =====================================
Mode   Corner Setup WNS ps Setup TNS ps Hold WNS ps Hold TNS ps Worst endpoint
====== ====== ============ ============ =========== =========== =====================================
func   SS     -35.46       -345.13      11.60       0.00        ``m0_axis_tdata[27]`` (setup)
func   FF     113.49       0.00         -4.83       -2,123.47   SRAM ``wd_in[80]`` in every slice (hold)
shift  SS     159.93       0.00         11.60       0.00
shift  FF     546.43       0.00         -4.83       -2,123.47   as in func
====== ====== ============ ============ =========== =========== =====================================

``make flat-timing`` therefore fails, on three slacks. Setup at SS is the top's egress
output, as in the top's own placement record (-35.5 ps), and the worst path inside the
slices is the counting lane at -21.9 ps in each instance, as in the slice alone
(-21.95 ps). The hold misses at FF are the slice's own (-4.83 ps alone too), at the
output SRAMs' write data, which the slice repairs after its clock tree.

============== ====== ============ ============ =========== ===========
Slice alone    Corner Setup WNS ps Setup TNS ps Hold WNS ps Hold TNS ps
============== ====== ============ ============ =========== ===========
func           SS     -21.95       -45.78       42.16       0.00
func           FF     206.10       0.00         -4.83       -353.85
shift          SS     5,454.95     0.00         42.16       0.00
shift          FF     5,721.36     0.00         -4.83       -353.85
============== ====== ============ ============ =========== ===========

A session of the flat run took about a minute (225,000 instances), and the whole run
about five.

Port slack
----------

For an input the slack is the worst over its loads inside the slice, for an output the
worst over its loads outside, so that both runs time the same paths. Of 2,528 comparisons
(setup and hold, both modes and corners), two ports were more than 20 ps worse flat, both
at SS setup in ``func``::

    session   check port                   dir    instance     flat ps  alone ps  diff ps
    func_SS   setup in_ready               output u_slice_2       23.1     108.4    -85.3  FAIL
    func_SS   setup stat_batch_done        output u_slice_5      175.1     214.3    -39.2  FAIL
    func_SS   hold  out_row[126]           output u_slice_4       90.6      75.7     14.9

Both are the top spending more than the 566 ps that the slice's budget leaves outside.
``in_ready`` of ``u_slice_2`` goes through 583 ps of wire, buffers and logic to the enable
of the link station's clock gate, whose setup is 81.8 ps::

    227.1 ^ u_slice_2/output3966/Y (BUFx2_ASAP7_75t_L)
    777.3 ^ place33412/Y (BUFx3_ASAP7_75t_L)
    810.1 ^ g_slice[2].u_link_station.u_main_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     23.1   slack (MET)

``stat_batch_done`` of ``u_slice_5`` crosses the top from the east end to the core
registers at the west end through five placement buffers (582 ps). Every other comparison
was at least 14.9 ps better flat.

Utilization
-----------

The specification gives one utilization target, 54% of standard cells and macros over
the core of the slice, from which its outline was derived. It gives none for a placed or
routed database and none for the top, and the limits files give none. The check judges
that basis with the 2 points of the floorplan check, and also reports the cells over the
core without the macros and their halos (2.0 um in the slice, 1.08 um in the top). Fill
and decap cells are not counted.

====== =========== ================= ==================== ============ ======
Level  Core um2    Free area um2     Cells and macros     Cells over   Result
                                     over the core        free area
====== =========== ================= ==================== ============ ======
slice  19,569      11,348            57.5%                41.5%        FAIL, target 54% +/- 2
top    175,841     52,977            71.6%                12.7%        FAIL, no target
====== =========== ================= ==================== ============ ======

Both failures are open questions for the specification rather than faults of the
layout: the placed slice has grown 3.5 points since the start figure with scan, taps and
repair, and the top has no figure to meet.

Failing inputs
--------------

================================ ================================================ ====================================================
Target                           Input                                            Outcome
================================ ================================================ ====================================================
``make flat-timing-bad``         slice SS SPEF removed                            ``input FLAT_SLICE_SPEF names no file``
``make flat-timing-bad``         every 20th net cut from the slice SS SPEF        ``11289 loaded drivers have no parasitics``
``make flat-timing-bad``         a net of no netlist added to the slice SS SPEF   ``names 2 nets or pins that the netlist does not have``
``make flat-timing-bad``         a slack line ``worst slack max n/a``             ``line not understood``
``make port-slack-bad``          943 ps on the wire into ``u_slice_2/in_row[5]``  -210.1 ps flat against 261.1 ps alone, 471.2 ps worse
``make utilization-bad``         6,101 BUFx16f (1,957 um2) added to the slice     67.5% against the slice's own 57.5% +/- 2
================================ ================================================ ====================================================

Each failed as expected, with the message shown, and each target exited 0. OpenSTA 3.1.0
has no ``set_annotated_delay``, so the delayed wire is a ``set_assigned_delay -net -max``.

Not checked
-----------

``make flat-timing``, ``make port-slack`` and ``make utilization`` have not been run on
their defaults, the sign-off run folders and ``6_final.odb`` of both levels, which do not
exist yet. With propagated clocks, the top's SDC takes its reference register for the
port budgets among all registers of the flat netlist, the slices' included, while the
top's sign-off takes it among the top's own, so the top's port slacks will differ by
that offset. Clock skew between the top and the slices, which is what the flat run is
chiefly for, is not seen with ideal clocks. The FF parasitics equal the SS ones here.

The propagated clocks of the default were tried once, in ``func`` at SS with the slice's
``4_cts.odb`` (written 24 December 00:34, sha256 d4dfdd4661ac) in the placed top. The
session ran to its end with every loaded driver annotated, but the top has no tree, so
its single ``clk`` net gave the slices 12.7 ns of insertion and the slacks (-10,814 ps
setup) say nothing about the design.
