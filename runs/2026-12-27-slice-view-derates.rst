Slice views without the derates on their input checks
=====================================================

Runs: OpenSTA sessions at FF in the functional mode on the clean build of release 1.0
(commit b8cc53c), read only. The slice alone was set up as ``top_slice_abstract.tcl``
sets it up. Flat timing was run through ``scripts/flat_timing.tcl`` with the sign-off
run's netlists and SPEF of both levels, and the top through the slice's fast view with
the top's sign-off netlist, FF SPEF and ``constraints/shp_top.sdc``. Variants of the view
were swapped in at the top by ``replace_cell``. The slow and typical views, SS, TT and the
shift mode were not compared.

Cause
-----

Flat timing at FF read hold -21.60 ps from the top's link station into
``u_slice_0/u_link_in/capture_row[37]``, where the top's sign-off run, which times the
slice through its fast view, read -9.68 ps on the same path. Both analyses clock
``u_slice_0/clk`` alike (270.52 ps at the top, within 1.15 ps of flat timing at the
driver), so the difference lies in the view's hold check on ``in_row[37]``.

==================================================== ============= ==============
Hold at ``in_row[37]``, FF (ps)                      flat timing   top, fast view
==================================================== ============= ==============
clock at the launching register                      384.29        384.29
data outside the slice                               40.92         41.25
slice clock latency, pin to ``capture_row[37]/CLK``  204.30        in the view
slice data delay, pin to D                           40.87         in the view
library hold time                                    5.19          in the view
hold check at the pin                                168.62        156.70
slack                                                -21.60        -9.68
==================================================== ============= ==============

The view's 156.70 ps is the slice's own sum without derates (190.52 ps of clock latency,
5.19 ps of hold, 39.01 ps of data delay), and with the slice constraints' 5% it is
168.18 ps. ``write_timing_model`` sets the derates aside while it builds the model, and
the top's ``set_timing_derate`` scales the view's delay arcs but not its setup and hold
checks. Recomputed without derates from the pin slacks, the checks of all 179 inputs
matched the written view to 0.001 ps, except the setup of ``rst_n``, which its maximum
delay sets.

Other candidates were measured and do not explain the gap. A clock slew of 29.4 ps at
``clk`` (the top's) raised the check by 5.05 ps and a data slew of 14.1 ps lowered it by
4.61 ps, together +0.45 ps. The sign-off run's slice SPEF is one extraction for every
corner and moved no check by more than 0.99 ps against ``6_final.spef``.

Fix
---

After ``write_timing_model``, ``top_slice_abstract.tcl`` sets every input to the clock's
edge with no uncertainty and takes each input's setup and hold checks from its slack,
once with the derates and once without. Where the figure without derates equals the
view's own, the derated figure replaces it. On the routed slice of release 1.0 each view
had 715 checks derated, and the setup of ``rst_n`` kept (-125.755 ps at FF, -171.654 ps at
SS, -142.258 ps at TT). The hold check on ``in_row[37]`` at FF went from 156.70 to
168.17 ps (rise from 147.97 to 159.39 ps). The LEF is unchanged.

Results
-------

Top against flat timing at FF, per slice input (flat slack less the top's, negative where
flat timing is worse). The derated columns come from the same calculation done outside
the flow on the release build, whose checks the new script reproduces on ``in_row[37]``.

======================================== ====================== ======================
Figure                                   view of release 1.0    derated view
======================================== ====================== ======================
path into ``capture_row[37]`` at the top  -9.68 ps               -21.16 ps
worst hold / hold TNS at the top         -10.70 / -285.0 ps     -21.16 / -3,061.6 ps
``in_row``, 768 pins, median (min)       -11.01 (-15.89) ps     -0.08 (-1.54) ps
``in_valid`` and ``in_close``, median    -11.86 and -12.05 ps   +0.05 and -0.11 ps
``cfg_*``, medians by group              -3.82 to -5.04 ps      +5.95 to +8.74 ps
slice inputs with negative hold          77 (flat 454)          472 (flat 454)
======================================== ====================== ======================

Flat timing read -21.60 ps and -3,155.2 ps. The setup checks are optimistic in the same
way, by 8.7 to 14.4 ps at FF, so the slow view takes the same change. Since the top's
repairs read the views, its hold repair had left these paths short against the view of
release 1.0.

Not settled
-----------

* ``rst_n``. The slice constraints set the hold from ``rst_n`` to the reset register's
  SETN false, so the view carries no removal check, while the top's constraints time it.
  Flat timing read -5.80 ps there at ``u_slice_2``.
* ``cfg_*`` and ``scan_in``. A scalar check cannot follow the slow slews on the long
  configuration wires, and the derated view reads them 6 to 9 ps more pessimistic than
  flat timing. The ``scan_in`` pins read up to 55 ps more pessimistic at the top, which was
  not traced.
* The slices' registers see ``clk`` at 443.0 to 448.2 ps in flat timing at FF, against
  420.4 ps for the top's, which sets how large the misses are but not whether the two
  analyses agree.
