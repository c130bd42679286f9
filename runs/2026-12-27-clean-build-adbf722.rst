Clean build of commit adbf722
=============================

Run: on a machine with an empty build cache, ``make slice-final`` from 15:05 UTC on
2026-12-27, then ``make signoff`` with ``SIGNOFF_JOBS=8`` and ``SIGNOFF_RECORD=--record``
in the environment from 17:18, in the project's working tree at commit adbf722. The slice
stages started on commit b05811b, whose slice inputs are those of commit adbf722 by the
stages' own hashes, which ``make signoff`` found up to date. A first start of ``make
signoff`` with the two settings on the command line was stopped after two minutes, because
command-line variables enter the stage hashes and it had begun the slice's synthesis
again. Both levels carry the flow changes since release 1.0, and the top carries the
handshake repair (runs record Core reset during an APB access).

A second build ran on another machine with an empty build cache, from 22:26 UTC on
2026-12-27: ``make signoff`` with the same two settings in the environment, in the
project's working tree at commit 560dadc, whose stage inputs are those of commit adbf722
(only records and documents changed between them). Each stage that both builds finished
read the same figures in both, at the flow's fixed thread counts. The second machine took
about 0.6 of the first one's time. Figures below are the first build's where the second
read the same, and the routed top's figures are the second build's.

Slice
-----

The slice took 2 h 9 min from synthesis to its final stage at the flow's thread counts:
36 min in the tree stage, 37 min in detailed routing and 38 min in the ECO. Its views
took 3 min in ``make signoff``. Its sign-off run read
the same figures as the trial of the slice ECO on the routed slice of release 1.0 (runs
record Slice ECO: clock sink buffers, useful skew and margins for the route).

=================================== ============================ ============================
Slice sign-off                      Release 1.0                  This build
=================================== ============================ ============================
setup at SS                         -47.3 ps, 14 endpoints       -16.6 ps, 2 endpoints
hold at FF                          -1.5 ps, 1 endpoint          +7.9 ps
clock slew at TT                    62.3 ps on 7 pins            47.5 ps
port register skew at SS            31.3 ps                      31.1 ps
data slew at SS                     3 pins, worst 390.2 ps       1 pin, 324.1 ps
static IR drop (VSS)                0.76%                        0.76%
power at TT                         72.1 mW                      72.2 mW
=================================== ============================ ============================

The first sign-off run ended SIGNOFF FAIL with 25 checks passed, failing only on the eight
pending rows under which nothing failed any more (hold at FF, clock slew at TT, and data
slew at TT and FF, in both modes) and on the two misses, which had rows with the figures
of release 1.0. With the rows renewed, a second whole run of ``signoff run
signoff/shp_slice.toml`` on the same build ended::

  SIGNOFF OPEN shp_slice (not signed off): 27 passed; open: slack, electrical; not
  applicable: frozen, antenna, rebuilt, levels, faults

The setup misses are the scatter's lane multiply, whose delay-line clock arrives 99 ps
after the lane register's clock, and the count lane's clock gate enable, whose gate sees
``clk`` 236 ps before the register that drives the enable::

  -0.0166   u_engine/u_scatter/delay[0][34]$_DFF_P_/QN to u_engine/u_scatter/u_lane/high_scaled[31]$_DFF_P_/D
  -0.0160   u_engine/fill_buffer$_SDFFE_PN0P_/QN to u_engine/u_count/u_lane_gate/u_icg/ENA

``make slice-scan-shift`` passed through the four chains (three of 1,055 flops and one of
1,056).

In the second build the slice took 1 h 20 min from synthesis to its final stage (23 min in
the tree stage, 22 min in detailed routing and 23 min in the ECO). Its sign-off run, with
``--record``, ended SIGNOFF OPEN with 26 checks passed and the ``record`` check not
applicable, since a run with ``--record`` writes runs/signoff.csv and compares nothing. It
read the same figures as the first build's, and runs/signoff.csv was left unchanged.
``make slice-scan-shift`` passed again.

Top
---

The top's stages started at 17:24 in ``make signoff``. Synthesis gave 31,163 cells with
9,106 scan flops, one more than release 1.0, the register after the new handshake
synchronizer, whose two ``DFFASRHQNx1`` stages join the reset flops outside the chains (10
against 8).

============================== ================== ========= ==========================
Top, functional mode           setup WNS / TNS    hold WNS  Hold cells
============================== ================== ========= ==========================
detailed placement             +1.5 / 0           -0.0
clock tree (22 min)            -1.5 / -13.2       -2.0      3,038, 2,616 HB4xp67
global route (38 min)          +1.1 / 0           +5.2      9,600, 3,699 HB4xp67
============================== ================== ========= ==========================

The figures are the flow's own reports (``top_place_summary.txt``, ``top_timing_cts.rpt``
and ``top_timing_grt.rpt``), on placement and global-route parasitics. Release 1.0 read
-5.7 / -9.5 ps and -5.1 ps at global route. Global routing left no overflow, with
1,123,699 um of wire. The route stage's single pass took 1 h 4 min on 10 threads (peak
24.6 GB) and left 22,714 violations, which the ECO's whole route is there to clear. The
ECO began at 20:08. On the route stage's extracted wires it read setup -43.9 ps (TNS
-2,117.1 ps) at SS and hold +0.9 ps at FF, with 61 slew violators, and after its repairs
and legalization, on placement estimates of the changed nets, setup +10.0 ps and hold
+5.1 ps with no slew violator (738 cells new or resized). It then took the wire off 53,074
nets for its whole route, which the first build did not see end::

  top_eco: slow setup WNS   -43.9 ps TNS   -2117.1 ps, hold WNS    1.0 ps TNS      0.0 ps
  top_eco: fast setup WNS   180.8 ps TNS       0.0 ps, hold WNS    0.9 ps TNS      0.0 ps
  top_eco: slow setup WNS    10.0 ps TNS       0.0 ps, hold WNS    8.2 ps TNS      0.0 ps
  top_eco: fast setup WNS   180.8 ps TNS       0.0 ps, hold WNS    5.1 ps TNS      0.0 ps

In the second build the top's stages took 1 h 36 min from its abstract to the end of the
one-pass route (12 min in the tree stage, 25 min in global routing, 33 min in the route
stage, at a peak of 24.6 GB), and every figure above came out the same. Its ECO took
94 min, and its whole route went from 23,363 violations after the first pass to 0 after
the eighth, with 1,043,706 um of wire, at a peak of 28.7 GB on 10 threads. On the routed
wires, extracted, the ECO read setup -64.8 ps (TNS -1,024.1 ps) at SS, 74.8 ps below its
figure on placement estimates, hold +3.2 ps at FF and one slew violator::

  top_eco: after, extracted parasitics, functional mode, 94 min in
  top_eco: slow setup WNS   -64.8 ps TNS   -1024.1 ps, hold WNS    7.3 ps TNS      0.0 ps
  top_eco: fast setup WNS   181.5 ps TNS       0.0 ps, hold WNS    3.2 ps TNS      0.0 ps
  top_eco: slew violators 1, capacitance violators 0
  top_eco: detailed route violations 0

The final stage's report (``top_timing_final.rpt``) read the same -64.8 ps, on the
dealer's path from ``u_dealer.pending[1]`` to ``u_dealer.g_slot_register[0].slot_register[74]``:
940 ps at SS from the launching flop's clock pin to the capture flop's input, 155 ps of it
in two buffered nets of 24 and 20 loads with their wires, against a capture clock, behind
the slot register's clock gate, that arrives 74.3 ps before the launch clock, 53.7 ps of it
given back as reconvergence credit. Release 1.0's top missed setup at sign-off on the same
path class, by 35.9 ps.

The final stage and the GDS took 9 min. The top's sign-off run, ``signoff run
signoff/shp_top.toml -j 14 --record`` from 03:10 UTC on 2026-12-28, took 34 min and
ended::

  SIGNOFF FAIL shp_top (not signed off): 25 passed; failed: slack, clocks, electrical;
  open: levels; not applicable: frozen, antenna, rebuilt, faults, record

It failed on three pending rows of release 1.0 under which nothing failed any more (output
setup at SS and hold at FF in both modes) and on misses that had no row or a row with
release 1.0's figures:

=================================== ============================ ============================
Top sign-off                        Release 1.0                  This build
=================================== ============================ ============================
setup at SS                         -35.9 ps, 114 endpoints      -64.8 ps, 82 endpoints
output setup at SS                  -1.0 ps                      +30.6 ps
hold at FF                          -10.7 ps, 86 endpoints       +3.2 ps
clock slew at TT                    met                          94.5 ps on 11 pins
port register skew at SS            met                          26.3 ps
data slew                           12 pins at SS                1 pin at every corner, 415.3 ps at SS
static IR drop (VSS)                1.30%                        1.30%
power at TT                         470.1 mW                     471.4 mW
=================================== ============================ ============================

Of the 82 setup endpoints, 79 are the dealer's slot registers, from its pending count (70)
and its pointer (9), and 3 are ring inputs into the ring's first stations (worst
``ring_in[353]``, -11.1 ps). The clock slew is on the 11 sinks of one leaf net,
``clknet_4_13_0_u_ingress.g_port[1].g_row[1].row_clk``, driven by a BUFx12 at the west
edge (x 0.54 um) over 58.6 um of the rows beside the ingress pins. Sign-off's TT
extraction gives that net 16.3 fF and 3.3 kohm, against 1.3 and 2.4 fF for two other leaf
nets of the ingress rows. The data slew pin is the input of ``slew_buffer50018``, one of
the ECO's own buffers on the broadcast of ``cfg_enable``, 181 um east of its driver, which
also drives ``u_slice_1`` and ``u_slice_4``. Neither wire has been traced further. DRC,
LVS, routing, IR drop, gate-level simulation, crossings and equivalence passed, and the
``levels`` check stays open on the slice's OPEN verdict.

The project's checks in the same ``make signoff``:

* ``make top-scan-shift`` passed through all 16 chains (9,106 of the top's flops and
  6 x 4,221 in the slices).
* ``make vt-check`` passed: 18.1% SLVT in the placed slice and 9.6% in the placed top.
* ``make flat-timing`` failed on setup only: -64.77 ps at func SS (TNS -1,198.24 ps), the
  same worst slack as the top's own run, with hold met in both modes (+7.34 ps at SS,
  +3.23 ps at FF). The slice alone read -16.62 ps. The slice reset register's preset,
  flat timing's only hold miss in the trial of the ECO on release 1.0, no longer misses.
* ``make port-slack`` failed with 140 problems in 2,592 comparisons (476 in release 1.0),
  worst the setup of ``scan_in[3]`` at ``u_slice_0``, 215.9 ps flat against 319.8 ps alone,
  then the setup of ``in_ready`` at ``u_slice_2`` (95.3 ps worse) and the hold at SS of
  ``out_dest``, ``out_batch_end`` and ``out_row`` bits, 20 to 88 ps worse flat.
* ``make utilization`` gave 60.9% for the slice and 72.3% for the top.

``make signoff`` ended at 04:01 with exit status 2, failing on the top's sign-off run,
flat timing and port slack. The pending rows of the top and of the two flat checks were
then renewed from these runs, and runs/signoff.csv holds the top's figures from the
``--record`` run. A second whole run of ``signoff run signoff/shp_top.toml -j 14`` on the
same build, from 04:05, took 32 min and ended::

  SIGNOFF OPEN shp_top (not signed off): 26 passed; open: slack, clocks, electrical,
  levels; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` check found the run's figures within 2% of runs/signoff.csv.
