Coverage of the benches
=======================

Runs: ``signoff run signoff/shp_slice.toml --only coverage`` and the same for
``shp_top`` at commit c92197e, three jobs, and then ``make coverage-slice coverage-top``
with the new targets at commit 273cd04, on the same benches and RTL.

The coverage check builds each level's bench with Verilator's line coverage and runs every
bench run of the design file. It counts the lines and branches of the RTL (both arms of
each ``if`` and ``?:``, every case item), with all instances of a module taken as one, and
needs 90% of each. The top's figure therefore includes the slice's modules as the top bench
reaches them through the six slices.

Figures
-------

Both levels were above the bar before any change, so no test was added and the benches
are as they were. The new targets gave the figures of the first runs::

    PASS  coverage     3 of 3 items passed, 22 s
    100 % (at least 90), 332 of 332 covered
    100 % (at least 90), 185 of 185 covered
    PASS  coverage     3 of 3 items passed, 35 s
    99.835 % (at least 90), 606 of 607 covered; not rtl/shp_core_regs.sv:254
    99.658 % (at least 90), 291 of 292 covered; not rtl/shp_core_regs.sv:254 (case)

======= ========= ===================== ===================== ===========================
Level   Figure    Before (c92197e)      After (273cd04)       Runs
======= ========= ===================== ===================== ===========================
slice   lines     100% (332 of 332)     100% (332 of 332)     the 8 slice bench runs
slice   branches  100% (185 of 185)     100% (185 of 185)     the 8 slice bench runs
top     lines     99.8% (606 of 607)    99.8% (606 of 607)    the 12 top bench runs
top     branches  99.7% (291 of 292)    99.7% (291 of 292)    the 12 top bench runs
======= ========= ===================== ===================== ===========================

What stays missed
-----------------

The top misses one line and one branch, the empty ``default`` item of the register write
in ``shp_core_regs``. It cannot be reached. A write is performed only when the access has
no error, and every word from ``STATUS`` upwards is read-only or unmapped and is refused
with ``apb_pslverr`` (interface specification, section Registers), so the write decode
only ever sees ``CTRL``, ``SEED`` and ``DEST_COUNT``. The refusals themselves are checked
by ``test=registers``, which writes ``STATUS``, three counters and six unmapped addresses
and expects ``apb_pslverr`` on each. The point is left in the count. A
``[[coverage.exclude]]`` entry in the top's sign-off configuration, on module
``shp_core_regs`` and text ``default: ;``, would take it out with that reason.

Parameters switch off the dealer's blocks without a holding register (eight slices), the
top's wiring of slices 6 and 7 and the egress lanes without a slice, so the check does not
count them at six slices. ``make bench-slices-7-8`` runs the top bench at seven and eight
slices, without coverage. The check held no module to toggles at either level.

How much the figure says
------------------------

The figure is coarse for this design. A copy of the slice's design file with
``test=status`` as its only run reached 100% of lines and branches, and a copy of the
top's with only ``test=reset_apb_pclk +step=8`` reached 97.9% of lines and 96.6% of
branches. It missed the skid buffer of the slice's link input, two cases of the
dealer's port lead and the refused register writes. The 90% bar is therefore a floor
that every bench change must keep. How well the benches check their outcomes is measured
by the mutants, whose survivors are those of the record Benches and mutants at six
slices.

CI
--

``make coverage-slice`` and ``make coverage-top`` run the check with their own output
folders, ``build/signoff/shp_slice.coverage`` and ``build/signoff/shp_top.coverage``, and
``make test`` runs both after the mutants. They take about a minute together.

At commit 273cd04, ``make model-check bench-slice bench-top mutants-slice mutants-top
coverage-slice coverage-top reset-x SIGNOFF_JOBS=3`` passed in 13 min 38 s, on a machine
shared with two placement runs. The mutants left the same survivors as before::

    PASS  mutants      2 of 2 items passed, 117 s
    note: survivor 8 (all): rtl/shp_clock_gate.sv:8: ... test_enable stuck at 1 at pin SE of u_engine.u_count.u_lane_gate.u_icg
    note: survivor 16 (all): rtl/shp_batch_engine.sv:182: u_engine.hist_busy[0] stuck at 0
    note: survivor 105 (control): rtl/shp_scatter.sv:162: ... stuck at 1 in 'if (!rst_n) write_valid <= 1'b0;'
    PASS  mutants      2 of 2 items passed, 570 s
    note: survivor 27 (all): rtl/shp_count.sv:103: 'collide || read_written' stuck at 0, in the logic of u_slice_4.u_engine.u_count.keep_lanes
    note: survivor 92 (control): rtl/shp_batch_engine.sv:157: bit 1 of 'start_gap + 9'd1' stuck at 1, in the logic of u_slice_3.u_engine.start_gap
    note: survivor 108 (control): rtl/shp_batch_engine.sv:175: '!scan_reading' stuck at 0, in the logic of u_slice_5.u_engine.scan_tail

``make bench-slices-7-8`` was not run, because it builds with four jobs and its bench did
not change.
