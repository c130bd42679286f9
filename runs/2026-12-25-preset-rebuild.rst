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
  over (GRT-0116) and stopped the first ECO run.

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
