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

Synthesis also merged the four column stages of ``shp_reset`` into one register,
``u_reset.column_rst_n[0]$_DFF_P_``, which drives all six slices, despite the ``keep``
attribute on the process.

Fix, not yet made
-----------------

The slice's reset register becomes a preset flop behind a wrapper, set by ``rst_n`` and
clocked low one edge after it rises, so ``reset_n`` falls with ``rst_n`` before any edge
and is released as now. The top's column stages become the same cell, preset by the core
synchronizer's output, which also keeps them apart in synthesis. On copies of the RTL
with both changes the slice's ``histogram``, ``workload`` and reset tests, and the
top's ``workload``, ``reset_min`` and ``reset_traffic``, pass with no error from the
all-ones, all-zeros and three random starts, with the same cycle counts and 5.278 rows
a cycle at the top.

The change is an RTL change after the freeze, with this failure as its reason. It has
not been made, because it needs both levels built again from synthesis. Not checked
yet: the changed RTL through synthesis, scan (the preset flops stay off the chains, like
the synchronizers), timing of the new asynchronous pins, and the gate-level runs.

========================== ============================== ==============================
Start state                Slice, frozen RTL              Top, slices as RTL
========================== ============================== ==============================
all zeros                  pass                           pass
all ones                   macro error at edge 0          batch-engine errors, edges 0-2
random (seeds 1 to 3)      RTL fails, gates pass          RTL and gates fail
all ones, fix on a copy    pass                           pass
========================== ============================== ==============================
