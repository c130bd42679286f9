Reset bound and scan shift of the slice in the shift mode
=========================================================

Runs: ``signoff run signoff/shp_slice.toml --only timing`` on the routed slice of the
preset reset register (runs record Both levels built again with the preset reset
register), with the shift constraints of commit e02e597, and ``scripts/scan_shift.sh`` on
the same ``6_final.odb`` before and after commit 0afb7ab, with the broken chain of
``tests/cases/scan_shift_bad.tcl``.

Recovery of rst_n in the shift mode
-----------------------------------

The shift constraints bounded ``rst_n`` into the reset register's preset by one core
period (943 ps), as in the functional mode, while the shift mode's locked budget puts
``rst_n`` at 40% of the 10 ns period. Sign-off read -3.43 ns of recovery at SS. The slice's
``rst_n`` comes from the top's column reset stage, a register on ``clk``, which runs at the
shift period in that mode, so the bound in the shift constraints is now the period of the
mode's clock. The functional mode keeps 943 ps.

========================= ================= =================
Shift mode, rst_n to SETN before            after
========================= ================= =================
recovery, SS              -3.4286 ns        met
recovery, TT              -3.3384 ns        met
recovery, FF              -3.2893 ns        met
sdc check                 passes            passes (20 of 20)
========================= ================= =================

Sign-off's own lines::

    PASS  sdc          20 of 20 items passed, 223 s
    FAIL  slack        34 of 45 items passed, 124 s
            fail pending/recovery/shift/SS: nothing fails under the pending row
            shp_slice:slack:recovery/shift/SS: remove the row

The three rows are removed from the pending list. The other slack items of that run are
the pending rows as before (setup -383.9 ps, hold -18.0 ps, output hold -6.1 ps).

Scan shift
----------

The simulation failed on chain 0 in 97 of its 202 checked bits, about half of them, as
random data shifted by one place would. The platform's Verilog models give every path
from clock to output a delay of 0, and the netlist carries the clock tree's buffers, so a
flop whose clock passes more buffers than that of the flop before it can take that flop's
new value in the same edge. With a work copy of the models in which the rising-edge flops
take 10 ps from clock to output (the buffers stay at 0), all four chains pass at exactly
their stitched lengths, and the chain that the bad case breaks still fails:

=========================== ============================== ==============================
Input                       before 0afb7ab                 after 0afb7ab
=========================== ============================== ==============================
routed slice                FAIL, chain 0, 97 bits differ  PASS scan shift: 4 chains
broken chain (bad case)     FAIL                           FAIL, 96 bits differ
=========================== ============================== ==============================

The flop pair on chain 0 that raced was not traced. The shift paths' hold is judged by
sign-off's timing, which reads -18.0 ps at FF on ten SI pins of the same slice (pending).
