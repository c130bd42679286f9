Slice with a 24 um table channel
================================

Runs: ``make slice-final SLICE_TABLE_CHANNEL=24.0`` in a worktree of commit e02e597 with a
build folder of its own (synthesis to GDS, four threads to the clock tree and eight for
routing, run beside other jobs at a lower priority), its sign-off run
``signoff run signoff/shp_slice.toml -j 6 --record`` after the slice was copied to the
main build folder, and a trial of the clock tree stage with the HB hold cells freed, from
the placement of the slice of the preset reset register.

Cause
-----

The four 64x64 SRAMs stand in two columns between the 256x128 pairs, and all four face
the central channel, with 208 signal pins each. At a channel of 16 um the routed slice
missed setup by 483.6 ps before its ECO and 383.9 ps after it, the clock tree stage's
final global route ended congested (GRT-0116), and the ECO's global route ended with 18
vertical edges over, all at the mouth of that channel (x = 77 to 92 um, y = 60 um). The
worst path before the change ran from ``u_engine/u_scan/read_word[0]`` through a buffer
of 34 loads (58 fF) to the histogram SRAM's read address, with 324 ps in one gate and its
wire. Of the 7,193 hold buffers in the routed slice, 4,245 drive logic rather than an
endpoint, so that they lengthen setup paths as well.

The channel was widened to 24 um, which moves each table column 4 um outward into the
band between it and the pair beside it. Nothing else changed.

Result
------

================================ ============================ ============================
Slice                            16 um channel (b0694bc)      24 um channel (449d224)
================================ ============================ ============================
detailed placement, setup        +2.7 ps                      +0.3 ps
clock tree, hold before repair   -184.3 ps                    -250.6 ps
clock tree, hold buffers         6,251                        6,815
clock tree, final global route   congested (GRT-0116)         routed, -102.3 ps setup
global route stage overflow      0                            0 (313,433 um)
routed, before the ECO           -483.0 ps, TNS -17,044 ps    -148.3 ps, TNS -3,731 ps
routed, after the ECO            -383.9 ps, TNS -17,958 ps    -168.6 ps, TNS -3,192 ps
ECO detailed route               33 passes to 0 violations    37 passes, 1 violation left
================================ ============================ ============================

Sign-off, first run on the new slice (with the pending rows of the old one)::

    SIGNOFF FAIL shp_slice (not signed off): 23 passed; failed: routing, slack,
    electrical; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The failures beyond the open items were 15 pending rows under which nothing failed any
more, and the one routing violation:

    fail rules/Short/M4: 1 in .../routing/violations.txt:
    inst:u_engine/g_buffer[1].u_staging/u_macro and u_engine/u_scatter/_1098_ at 33.154 52.236 um

=============================== ============================ ============================
Sign-off item                   16 um channel                24 um channel
=============================== ============================ ============================
setup, func SS                  -383.9 ps, 225 endpoints     -168.6 ps, 45 endpoints
setup, func TT                  -110.9 ps, 5 endpoints       met
hold, FF                        -18.0 ps, 10 endpoints       -6.1 ps, 1 endpoint
output hold, FF                 -6.1 ps, 32 outputs          met
port register skew, SS          117.5 ps, 50 registers       77.2 ps, 3 registers
data slew, SS                   197 pins                     31 pins
data slew, TT and FF            110 and 95 pins              met
capacitance                     3 pins                       met
static IR, VDD and VSS          1.85% and 1.89%              1.61% and 1.75%
routing                         pass                         1 short on M4
drc, lvs, gate-level sim        pass                         pass
power                           70.1 mW                      70.1 mW
=============================== ============================ ============================

The scan shift simulation passes on the new slice (four chains of 983 and 984 flops), the
SLVT share is 20.4% placed and 21.6% routed, and the floorplan check passes on the placed
slice (start 54.9%, macros facing their channels, 2 um keep-outs).

The worst setup path now runs from the drain's position register through 25 stages of
logic (0.96 ns at SS) to the offset SRAM's read address, whose clock arrives 35 ps
before the register's. The short lies at the west pin edge of staging SRAM 1. The slice
was not routed again for it, since the top is built on this layout.

Hold cells of the HB family
---------------------------

The platform bars every ``*xp*`` cell, the HB hold cells among them. With those four freed
for the clock tree stage's hold repair alone (the 16 um channel), the repair inserted
2,716 cells (2,629 of them HB) of 275 um2, against 6,251 buffers of 456 um2, but it stopped
at -36.7 ps (TNS -133 ps, RSZ-0064) where the buffers met the 10 ps margin, and the
global route after it was congested as before. The trial went no further and the flow is
unchanged.
