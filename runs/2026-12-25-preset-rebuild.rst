Both levels built again with the preset reset register
======================================================

Runs: ``make slice-views`` from synthesis on commit e9143e3 and its successors up to
3322f28 (the ECO stage changed while the slice was routed), a trial of the top to its
clock tree in a worktree of its own on the slice views of commit 309e1e2, and the top
from synthesis on the new slice's views.

Slice
-----

The merged preset reset register left the slice's synthesis, floorplan and placement as on
branch reset-preset (+2.7 ps at detailed placement). The clock tree stage repaired hold on
global-route parasitics with 6,251 buffers, against 4,748 on the slice of commit 309e1e2.

The routed slice before its ECO missed setup by 483.6 ps, on paths that the hold repair had
lengthened: ``u_engine/u_scan/counts[0]`` to the offset SRAM's ``wdata_in[55]`` passes
eleven hold buffers, two of them driving 20 fF at 160 to 210 ps of slew. The ECO's setup
repair (unbuffer, size up, swap, buffer) works on that.

The ECO stage gained three steps:

* A register whose leaf buffer stands across an SRAM column is moved to the nearest leaf
  of the same branch on its own side (26 sinks, 21 leaf nets), and the wires of those nets
  are taken out before the extraction. Moving them after the SPEF was read stopped
  ``repair_design`` with EST-0104 (inconsistent parasitics state).
* Slew is repaired with a 30% margin, and the outputs get 15 ps more hold margin than the
  rest, with every other hold path set false for that repair alone.
* The global route of the ECO goes on with congestion. It ended with 18 vertical edges
  over (GRT-0116), all at the mouth of the channel at x = 77 to 92 um, y = 60 um, and
  stopped the first ECO run. The detailed router then took 33 passes to reach 0
  violations (21 for passes 11 to 20, 5 for 24 to 31), about 80 minutes.

The ECO's repair added 80 buffers for slew, 53 for setup and 141 for hold, 1,357 cells new
or resized in all. Its setup repair could not mend the hold buffer chains (RSZ-0062), and
its hold repair stopped short of the setup margin (RSZ-0064):

================================ ============ ============ ============
Routed slice, extracted, func    setup (ps)   TNS (ps)     hold (ps)
================================ ============ ============ ============
before the ECO                   -483.0       -17,044      -14.6
after the ECO                    -383.9       -17,958      -75.1
================================ ============ ============ ============

The hold figure after the ECO is the removal check of ``rst_n`` into the reset register,
which the stage's own report timed because its written constraints had lost the false
path (see below); sign-off, which reads the project's constraints, has no such miss.

Slice sign-off
--------------

``signoff run signoff/shp_slice.toml -j 8 --record`` on the layout above, with the pending
rows of this run::

    SIGNOFF OPEN shp_slice (not signed off): 24 passed; open: ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ======================== ==========================
Item                            slice of 309e1e2         this slice
=============================== ======================== ==========================
setup, func SS                  -149.8 ps, 38 endpoints  -383.9 ps, 225 endpoints
hold, FF                        met                      -18.0 ps, 10 endpoints (SI)
output hold, FF                 -9.1 ps, 53 outputs      -6.1 ps, 32 outputs
recovery, shift                 (no preset)              -3.43 ns, rst_n into SETN
clock slew, TT                  281.6 ps, 8 pins         37.5 ps, passes
port register skew, SS          79.5 ps, 2 registers     117.5 ps, 50 registers
data slew, SS                   102 pins                 197 pins
static IR, VDD and VSS          3.84% and 2.89%          1.85% and 1.89%
gate-level simulation           16 of 32 fail            all pass
power                           69.9 mW                  70.1 mW
=============================== ======================== ==========================

The IR feed points now include the M8 crossings of the slice's second set of M5 straps,
which the committed feed points had left out since that set was added (0a0653c). In the
shift mode the locked budget puts ``rst_n`` at 40% of the 10 ns period, against the one
core period that bounds it into the reset register's preset; a change of the shift
constraints to the functional budget failed sign-off's sdc check and was taken back.

The slice's scan shift simulation (``scripts/scan_shift.sh`` on ``6_final.odb``) fails on
chain 0, whose 983 flops now leave out the reset register: 97 of its 202 checked bits
differ, in cycles 987 to 1003 and on. Chains 1 to 3 pass. The cause is not traced. The
shift paths miss hold at FF in sign-off, which may show in the simulation with the cells'
delays.

Faults found in the flow
------------------------

A hold repair held to one group of paths sets every other path false for hold and takes
that back afterwards. Taking it back also removed the constraint file's own false path
from ``rst_n`` into the reset register, so the ECO wrote ``5_route.sdc`` without it. Both
repairs (the slice ECO's output hold and the top's port hold) now apply the constraint
file's exceptions again from a copy written before the repair, and stop if the two copies
differ. A session on the slice's clock tree database showed the false path restored. The
slice of this record was built before that change, and so was its ``5_route.sdc``.

Running ``make slice-scan-shift`` after the shift constraints had changed started the
slice's synthesis again. It was stopped before it wrote anything but the canonical RTL,
and the slice's results were copied aside first.

Top trial
---------

Two changes were tried on the top to its clock tree and then taken out again:

============================================ ===================== =====================
Change                                       Clock tree, worst      Failing endpoints
============================================ ===================== =====================
top of 2af1cf2, as recorded                  -157.1 ps              TNS -5.0 ns
egress registers hold by their own enable    -171.0 ps              2,213, TNS -193 ns
and leaf buffers moved to their registers
same, without the leaf buffer moves          -170.3 ps              TNS -196 ns
============================================ ===================== =====================

With ``tready`` off the egress gates' enables it reaches 1,104 beat register data pins,
and 773 of them missed setup by up to 153 ps, against 8 gate enables before. The dealer's
slot and hold registers missed on 1,282 endpoints in the same placement. The egress RTL
went back to commit e9143e3 (3322f28), and the top keeps the gate enable paths, whose
miss at sign-off was -140.9 ps.

The top's skew pass now puts the delay that every leaf behind a clock gate needs in front
of the gate. On the trial's tree that applied to 4 buffers of 883, since most gates have a
leaf at the target already, so it does not move the gates' clock materially.

The global route stage repairs hold from the input ports alone after its setup repair,
with every path from a register or a slice set false for hold meanwhile. A session on the
top of 2af1cf2 showed only first-station endpoints of the ring within the repair (worst
-56.5 ps on placement parasitics) and the full hold picture again afterwards. Slew is
repaired there with ``scan_en`` free and a margin of 20%.

Top on the new slice
--------------------

The top was built from synthesis on the views of the routed slice above
(``TOP_SLICE_ODB`` its ``6_final.odb``), with the egress as before:

=============================== ============ ============ ============================
Stage                           setup (ps)   TNS (ps)     note
=============================== ============ ============ ============================
detailed placement              -0.8         -1.0         72% with the slices
clock tree                      -162.0       -1,478.6     15,167 hold buffers, slices
                                                          at 440.4 ps inside
global route                    -175.6       -2,129.3     hold -57.0 ps, 2,419 port
                                                          hold buffers
detailed route                                            0 violations, 49 minutes on
                                                          14 threads
final, extracted                -181.5       -3,365.8     hold -74.9 ps
=============================== ============ ============ ============================

A first start on the views of the slice before its ECO (``5_3_fillcell.odb``, written
without parasitics) was stopped at the clock tree: its slow view gave the slice a clock
latency of 220 to 523 ps, which the flow takes for a slice without its tree, so the top
was balanced against no latency at all.

The port hold repair of the global route stage ran ``repair_timing -hold`` on the 520
first-station inputs of the ring at ten iterations a minute and a half (-53.5 to
-37.7 ps in 120 iterations), and the stage was stopped. It now inserts delay buffers
sized from each endpoint's hold slack, in rounds. On the clock tree database, with
placement parasitics, 483 endpoints took 1,259 buffers in 37 s and all met the 15 ps
margin, and the 15 exceptions of the constraints were kept. The stage was started again
from the clock tree database. There, on global-route parasitics, 486 endpoints took 2,419
buffers and all met the margin in the second round, but the first round took about 30
minutes, since each slack read after an insertion updates the timing. Reading every
slack of a round before inserting is the next step. At global route the slices' port
registers see clk 50 to 113 ps before the mean of the top's registers (47 to 56 ps after
the tree), since the top's tree came out later on global-route parasitics.

The sign-off run of this top could not read its netlist: the port hold buffers and their
nets had been given the same name stem, and OpenROAD numbers both from one counter, so
``final.v`` held 2,218 cells and nets of one name::

    ERROR rtl  ... final.v:205613: ERROR: Cannot add cell `\port_hold55162' because a
    signal with the same name was already created
    FAIL  parasitics  SS: 2218 of 63940 loaded nets have no or partial parasitics

The rtl, structure, crossings, equiv, power, ir and gate-level checks stopped on it. The
nets are now named apart (``port_hold_wire``), which starts the top again from global
route. The run is kept as a diagnosis only, and the top's pending rows stay those of the
top of commit 2af1cf2.

What the run could still judge, for the next build (the ring input nets of the port hold
repair carry no parasitics in it, so their hold is not judged):

=============================== ============================ ============================
Item                            top of 2af1cf2, sign-off     this top, diagnosis only
=============================== ============================ ============================
setup, func SS                  -140.9 ps, 262 endpoints     -188.9 ps, 182 endpoints,
                                                             m0_axis_tready into the
                                                             egress gate enables
hold, func SS                   -62.5 ps, ring_in            -74.9 ps, 639 endpoints,
                                                             u_slice_0/stat_batch_done
                                                             into the top
hold, func FF                   -40.6 ps                     -47.0 ps, 1,705 endpoints,
                                                             slice outputs into the lane
                                                             stations
output hold, SS                 met                          -57.3 ps, scan_out from
                                                             u_slice_2
clock slew, TT                  218.2 ps, 142 pins           208.3 ps, 61 pins
port register skew, SS          93.5 ps, 192 registers       57.6 ps, 32 registers
data slew, SS                   366 pins                     13 pins
lvs, routing, grid, macros      pass                         pass
=============================== ============================ ============================

The new hold misses follow the slices' clock: at SS their port registers see clk about
104 ps before the mean of the top's registers after routing (47 to 56 ps after the tree),
while at FF they are within 21 ps. drc had not ended when the session closed.
