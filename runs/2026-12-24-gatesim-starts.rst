Gate-level simulation from random and all-ones starts
=====================================================

Sign-off's gate-level simulation fails at both levels from the all-ones start, and
at the top from random starts too, while the all-zeros start passes. The runs traced
here are sign-off's own gatesim runs of the frozen RTL's routed slice (commit 309e1e2)
and of the top of commit eabce67 (sign-off run of commit 47ae417), rebuilt with the
same Verilator flags and probes added to copies of the testbench.

Cause
-----

The slice registers its reset once (``reset_n`` in ``shp_slice``), and that register
has no reset of its own. Until the first clock edge it holds its start value while
``rst_n`` is already low, so from an all-ones start the slice runs for one edge on its
start state: the histogram macro's read and write enables and addresses start at ones,
and word 63 is read and written at the same edge.

::

    [0] %Error: fakeregfile_64x64.sv:28: Assertion failed in shp_slice_tb.dut.u_u_engine.g_buffer[1].u_histogram.u_macro: fakeregfile_64x64: word 63 read and written at the same edge

At the top the slices' ``rst_n`` comes from ``u_reset.spine_rst_n`` and the column
stages, two more registers without reset, so every slice keeps ``reset_n`` high for
edges 0 to 2 and the batch engine's checks fire in that window:

::

    [0] %Error: shp_batch_engine.sv:450: Assertion failed in shp_top_tb.dut.u_u_slice_2.u_engine.g_buffer[1]: output 1: scatter write before the drain has read the previous batch

The netlists are not at fault. The slice's RTL, simulated with the same flags from an
all-ones start, gives the same macro error at the same edge and seven batch-engine
errors (8 errors in ``histogram``, seed 7). From edge 3 the inputs of ``u_slice_2``
match between the gate-level and the RTL top. The benches of ``make test`` start from
zeros, which is why they pass. The effect is confined to the first edges after power-up,
inside reset, but it breaks the rule that the SRAMs stay idle while the slice is in
reset.

Synthesis also merged the three column stages of ``shp_reset`` into one register,
``u_reset.column_rst_n[0]$_DFF_P_``, which drives all six slices, despite the ``keep``
attribute on the process.

Fix
---

The slice's reset register becomes a preset flop behind a wrapper, set by ``rst_n`` and
clocked low one edge after it rises, so ``reset_n`` falls with ``rst_n`` before any edge
and is released as now. The top's column stages become the same cell, preset by the core
synchronizer's output, which also keeps them apart in synthesis. On copies of the RTL
with both changes the slice's ``histogram``, ``workload`` and reset tests, and the
top's ``workload``, ``reset_min`` and ``reset_traffic``, pass with no error from the
all-ones, all-zeros and three random starts, with the same cycle counts and 5.278 rows
a cycle at the top.

The change was made after the freeze, with this failure as its reason, in commit
519d265: ``shp_reset_stage`` wraps one ``DFFASRHQNx1`` whose SETN takes the reset and
whose D takes the inverted input, so that QN is ``reset_n``. The slice feeds it ``rst_n``
on both, and the top's column stages, three at six slices, take ``core_gate_n`` on SETN
and ``spine_rst_n`` on D. The scan scripts and the slice's floorplan check leave these
flops off the chains with the synchronizers. In the slice's SDCs ``rst_n`` keeps its port
budget through D, and its path into SETN is bounded by one core period with no removal
check (commit dee1a83), since an early release reaches an edge at which D still takes the
low ``rst_n``. The slice's sign-off lists the crossing as scheme ``other`` and its design
file no longer calls the reset synchronous.

Runs of the committed RTL
-------------------------

The same rebuilt benches, with sign-off's Verilator flags and start states, on the RTL of
commit a6f68be (errors are ``%Error`` lines, every run ends BENCH PASS):

=============================== ======= ======= ======= ======= =======
Run                             ones    zeros   seed 1  seed 2  seed 3
=============================== ======= ======= ======= ======= =======
slice histogram                 0       0       0       0       0
slice workload                  0       0       0       0       0
slice reset                     0       0       0       0       0
top workload                    0       0       0       0       0
top reset_min                   0       0       0       0       0
top reset_traffic               0       0       0       0       0
slice histogram, frozen RTL     8       0       5       2       0
top workload, frozen RTL        96      0       3       26      2
=============================== ======= ======= ======= ======= =======

From every start the slice's four histogram and offset macros see no read or write
enable at edge 0, the slice's batch period stays at 291 cycles and the top keeps 5.278
rows a cycle. ``make test`` passes. Each level's mutants gain one survivor, the same one: the
slice's ``!d`` stuck so that D is always low. With SETN on the same ``rst_n``, D counts
only while ``rst_n`` is high, when it is low anyway, so no output changes in a zero-delay
simulation; D takes ``rst_n`` for the timing of the release, not its function. The bars
still pass (the slice with 4 survivors, the top with 4). The slice bench's reset test now
judges ``out_valid`` and ``stat_batch_done`` from the first edge of a reset, and three
more rounds reset the slice while rows leave, which the frozen RTL fails.

The slice placed with the new register (``make slice-place``, commit dee1a83): 3,935
scan flops (one fewer), 32,152 cells after synthesis, 57.9% placed, setup -2.0 ps WNS
and -2.9 ps TNS after global placement, +2.7 ps WNS and no TNS after detailed placement,
hold -4.7 ps before the tree, all with the flow's SDC and estimated parasitics. The path
from ``rst_n`` into SETN has 318 ps to spare on its 943 ps bound. ``make
slice-check-floorplan`` passes, with the chains still unstitched, and ``signoff run
signoff/shp_slice.toml --early`` on the placed slice passes lock, placement, constrained,
exceptions and sdc (SIGNOFF PARTIAL).

``make early-top TOP_SLICE_STAGE=place``, as CI runs it, placed the slice again with the
same figures, wrote the top's abstract from it and synthesized the top. The three column
stages stay apart as ``u_reset.g_column[0..2].u_stage.u_flop``, and the scan swap leaves
eight preset flops off the chains: the two synchronizers, the egress gate and the three
column stages. The top's floorplan check passes its 21 checks and its early run passes
lock, placement, exceptions, constrained and sdc (SIGNOFF PARTIAL).

Not run yet: the slice's clock tree, routing and sign-off, and the top from placement on,
which is where sign-off's gate-level runs of both levels will show the fix on netlists.

========================== ============================== ==============================
Start state                Slice, frozen RTL              Top, slices as RTL
========================== ============================== ==============================
all zeros                  pass                           pass
all ones                   macro error at edge 0          batch-engine errors, edges 0-2
random (seeds 1 to 3)      RTL fails, gates pass          RTL and gates fail
all ones, fix on a copy    pass                           pass
all ones, fixed RTL        pass                           pass
========================== ============================== ==============================
