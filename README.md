# Yungas-SHP

Yungas-SHP is the hash shuffle partitioner of a query offload chip. Rows of 128 bits (a
64-bit key and a 64-bit payload) arrive on two 512-bit AXI4-Stream ports. Each key is
hashed with a seeded MurmurHash3 x86_32 lane and reduced to one of 2 to 256 destinations,
and every slice returns its rows in batches of 256, grouped into contiguous destination
runs, on two 512-bit AXI4-Stream ports. A 520-bit ring link passes through in two cycles.
The design is in ASAP7 at 1.06 GHz, in two levels: the slice `shp_slice`, with four
256x128 and four 64x64 SRAMs, hardened once and placed six times, and the top `shp_top`.

![routed top, cells by unit](doc/images/top_units.png)

The routed top of the clean build of commit adbf722 with the repair on the routed top of
commit 21bfe6f (594.6 x 297.3 um), with the six slices as outlines and the top's cells
coloured by unit: the ingress and dealer at the west end, the link and
lane stations along the slices' pin edges, the ring stations across the middle of the
spine and the egress at the east end. Buffers and the top's logic cells, whose names
carry no unit, take the unit of the cells on their nets (`make top-picture-units`,
described in `doc/flow.rst`). The routed slice of the clean build of commit adbf722 is in
`doc/images/slice_units.png`.

## Status

Release 1.0 is commit b8cc53c. The design is not signed off. Since the release the RTL has
one repair, of the register handshake across a core reset (runs record Core reset during
an APB access), and the flow has the changes listed below. Both levels of commit adbf722
were built from their sources into an empty build folder with `make signoff` (runs record
Clean build of commit adbf722). The slice's sign-off run ended SIGNOFF OPEN with 27 checks
passed, open on setup and data slew. On that build's top, the stage `top-eco-routed` of
commit 21bfe6f then repaired the ECO's routed wires and routed the top again, and
`make top-gds` built it to GDS (runs record Top repair on the ECO's routed wires). Its
sign-off run ended SIGNOFF OPEN with 27 checks passed, open on setup at SS (-5.1 ps on one
endpoint) and the slice's open verdict. Every miss stands with its figure and cause in
`signoff/pending`. The SRAM figures are estimates, because the platform's SRAMs have a
typical view only.

Closed:

* function, batch period, throughput at six slices, ingress latency and ring latency in
  the testbenches, and gate-level simulation of both levels
* outlines, channels, starting utilization and SLVT share
* scan shift through every chain of both levels, and the four-state reset
* LVS, DRC, routing and static IR drop of both levels
* port register skew and clock slew of both levels, data slew of the top, and hold and
  recovery of both levels
* the throughput goal at six slices (5.278 rows per cycle against 5.19)

Open:

* slice: setup -16.6 ps at SS (2 endpoints, the scatter's lane multiply and the count
  lane's clock gate enable) and data slew on 1 pin at SS (324.1 ps)
* top: setup -5.1 ps at SS on 1 endpoint, a slot register of the dealer behind its clock
  gate, on a path whose cells are all SLVT
* flat timing across both levels (-16.6 ps setup at SS, the slice's own path; hold met)
  and the slice ports' flat slack (144 problems, worst the setup of `scan_in[3]` at
  `u_slice_0`, 104.7 ps worse flat)

Release 1.0 carries the top's hold delay at its input ports in HB4xp67 delay cells, which
took the cells beside the ingress pins from 96% to 68% of the row area and let the top
route to zero violations in eight passes (runs record Top hold delay cells at the ingress
pins). The RTL changes since the freeze are listed in `runs/README.rst`.

The handshake repair lets the APB reset alone reset both halves of the handshake, so that
a core reset neither drops an acknowledge on its way to the APB block nor lets the core
perform an access twice. A write refused for `CTRL.ENABLE` could otherwise take effect
while `apb_pslverr` reported it refused. The top bench's `reset_apb_core` run checks that
case in every cycle of the access and fails on the RTL of release 1.0.

The flow changes since release 1.0 were first tried on copies of the release's routed
databases, and the slice's clean build of commit adbf722 read the same sign-off figures as
its trial.

* The slice views take the slice constraints' 5% derate on their input checks, which
  `write_timing_model` leaves out. The top had read hold into the slices about 11.5 ps
  better than flat timing at FF (runs record Slice views without the derates on their
  input checks).
* The slice ECO gives slow register clock pins a buffer of their own, clocks later the
  registers whose inputs miss setup while their outputs have room, and repairs with
  margins for its route. On the slice of release 1.0 its sign-off run read setup -16.6 ps
  on 2 endpoints, hold and clock slew met and one pin at 324.1 ps of data slew (runs
  record Slice ECO: clock sink buffers, useful skew and margins for the route).
* `make signoff` runs the top's ECO, after a route stage of one pass. On the top of
  release 1.0 with the derated views, the ECO routed to zero violations, and sign-off read
  setup -22.3 ps on 48 endpoints at SS (the ring inputs), hold met and one slew pin. Flat
  hold at FF went from -21.6 to -6.6 ps and the slice port problems from 476 to 86 (runs
  record Top ECO on the routed top of release 1.0). The ECO's route took 1 h 52 min on
  10 threads, and the route stage leaves out the passes after its first, about 55 min of
  release 1.0's 1 h 37 min. In the clean build of commit adbf722 the ECO repaired to
  +10.0 ps of setup on placement estimates, and its whole route ended with 0 violations
  at -64.8 ps on the extracted wires.
* The stage `top-eco-routed` repairs the top on the ECO's extracted wires: it swaps the
  cells of the paths that miss 10 ps at SS to SLVT in place, buffers long data wires,
  moves clock leaf buffers that stand far from their sinks, routes the whole top again
  and swaps once more on the extracted wires of that route. On the top of the clean build
  of commit adbf722 it swapped 497 cells, added 5 buffers and moved 2 clock leaf buffers;
  the route ended with 0 violations, the flow read -5.1 ps of setup at SS, and sign-off
  read the same (runs record Top repair on the ECO's routed wires). Its detailed route
  took 1 h 36 min on 10 threads (peak 28.8 GB) and ended with 0 violations after the
  eighth pass.
* Flat timing applies the slice constraints' exception on the slice reset register's
  preset, which has no removal check and which the top's SDC cannot name. On the trial
  top of the ECO it was flat timing's only hold miss at FF (-6.6 ps).

## Targets and results

Timing is setup at SS with scan flops, clock gates, 5% OCV and 28 ps uncertainty, on
placement parasitics unless the row names a routed or sign-off run, and the top's slices
are their placed slice's abstract there. "Release 1.0" is `make signoff` on the clean
clone of commit b8cc53c, and "record of commit 7963dc0" the same on that commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Batch period of every slice | at most 296 cycles | 291 | `make bench-slice`, commits 7582f13, 2ff065b and 41e079c, and the slice's sign-off run of release 1.0 |
| Rows per cycle, sustained workload | 5.19 at six slices (6.9 at eight) | 5.278 | `make bench-top`, commits 7582f13, 2ff065b, 74f3e5c, 41e079c and b147295, and the top's sign-off run of release 1.0 |
| Rows per cycle at 7 and 8 slices | 6.05 and 6.92 | 6.126 and 7.038 | `make bench-slices-7-8`, commits 74f3e5c, 41e079c and b147295 |
| Ingress to slice input register | at most 4 cycles | 3 for a one-row stream, 4 for the rows of a sustained stream at six slices that wait in the dealer's holding register | `make bench-top`, commits 7582f13 and 2ff065b, for the one-row stream |
| Ring link | exactly 2 cycles | 2 | `make bench-top` and `make bench-slices-7-8`, commits 7582f13, 2ff065b and b147295 |
| Four-state reset | no control output unknown after reset | none in 64 cycles | `make reset-x`, commits 93afb0f and 41e079c |
| Slice placed setup slack | no worse than -47 ps | -23.7 ps (TNS -53.2 ps) | `make slice-place`, commit 3feddc5 |
| Top placed setup slack | no worse than -47 ps | -34.1 ps (TNS -66.8 ps) | `make top-place`, commit 85f977c |
| Slice utilization at start | 54% | 54.9% (57.9% placed) | `scripts/check_floorplan.tcl` of commit c5a6116 on the placed slice of record |
| Slice outline | 1:1 to 1.5:1 | 170.208 x 116.64 um, 1.46:1 | commit 2df516f |
| Top outline | 2:1 | 594.56 x 297.28 um, 2.000:1 | `make top-floorplan`, commit 85f977c |
| Channels between slices | at most 12 um | 9.936 um | `make top-floorplan`, commit 85f977c |
| Cells after synthesis | nearest 209,000 | 6 x 31,712 + 32,619 = 222,891 | runs record Trial synthesis, commit 85f977c |
| SLVT share | at most 35% | slice 18.1% placed and 20.1% routed, top 9.6% placed and 10.9% routed | `make vt-check` of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f (9.3% of the placed top in release 1.0) |
| Slice scan chains | four, stitched by location | shift simulation passes, chain lengths in the integration notes, section Scan | `make slice-scan-shift` of release 1.0 and of the clean build of commit adbf722 |
| Top scan chains | 16, chains 0 to 7 through the rows of slices | shift simulation passes, chain lengths in the integration notes, section Scan | `make top-scan-shift` of release 1.0 and of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f |
| Slice setup and hold, sign-off | not negative | -16.6 ps setup at SS (2 endpoints), hold met (+7.9 ps at FF), recovery of `rst_n` met | slice sign-off run of the clean build of commit adbf722 (-47.3 ps setup and -1.5 ps hold in release 1.0) |
| Slice clocks | slew at most 60 ps, port register skew at most 47.15 ps | 47.5 ps slew at TT, 31.1 ps skew at SS | slice sign-off run of the clean build of commit adbf722 (62.3 ps slew on 7 pins in release 1.0) |
| Slice static IR drop | at most 1.0% | 0.76% at 72.2 mW | slice sign-off run of the clean build of commit adbf722 |
| Slice DRC, LVS, routing | clean | DRC, LVS and routing pass (LVS by tracing, with no device extraction on ASAP7), and the ECO's route ends with 0 violations | slice sign-off run of the clean build of commit adbf722 |
| Top routing | clean | 0 violations after the eighth pass of the whole route of the repair on the routed top, 1,043,801 um of wire | `make top-eco-routed` of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f (0 violations in eight passes of `make top-route` in release 1.0) |
| Top setup and hold, extracted | not negative | -5.1 ps setup (TNS -5.1 ps), +0.9 ps hold | `make top-final` of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f (-35.9 ps and -10.7 ps in release 1.0) |
| Top setup and hold, sign-off | not negative | -5.1 ps setup at SS (1 endpoint), output setup met (+29.8 ps at SS), hold met (+0.9 ps at FF), gate-level simulation passes | top sign-off run of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f (-35.9 ps setup and -10.7 ps hold in release 1.0) |
| Top clocks and data slew | clock slew at most 60 ps, port register skew at most 47.15 ps, data slew at most 320 ps | 49.5 ps clock slew at TT, 25.4 ps port register skew at SS, no pin over in data slew (304.7 ps at SS) | top sign-off run of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f (clock slew met and 12 pins of data slew in release 1.0) |
| Top static IR drop | at most 2% | 1.30% at 471.5 mW | top sign-off run of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f (1.30% at 470.1 mW in release 1.0) |
| Top DRC, LVS, routing | clean | DRC, LVS and routing pass (LVS by tracing, with no device extraction on ASAP7) | top sign-off run of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f |
| Flat timing, both levels extracted | not negative | -16.6 ps setup at SS (the slice's own path), hold met (+0.9 ps at FF) | `make flat-timing` of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f (-47.3 ps setup and -21.6 ps hold in release 1.0) |
| Slice port slack, flat against alone | at most 20 ps worse | 144 problems in 2,592 comparisons | `make port-slack` of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f (140 before the repair on the routed top, 476 in release 1.0) |
| Utilization, routed | none given | slice 60.9%, top 72.3% | `make utilization` of the clean build of commit adbf722 with the repair on the routed top of commit 21bfe6f |

The run table and the records of the runs are in `runs/`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, pipeline, schedule, clocking, floorplan, budgets and power |
| `doc/interface.rst` | ports, registers and the outcome of every request |
| `doc/integration.rst` | pins, clock window, ring, resets, supply and bumps, layers and scan for the chip |
| `doc/flow.rst` | make targets, flow stages and their inputs, the project's checks, pictures |
| `doc/design_review.rst` | faults found in the plan and their fixes |

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
and Python 3.

## Tests

`make test` is the test command. It runs the reference model's checks, the slice and top
testbenches in `signoff run --only lock,design,bench`, the top testbench at seven and eight
slices, the mutants and coverage of both levels, and the four-state reset simulation of
the top in Icarus. CI (`.ci/run`) runs `make test` beside `make floorplan-check early
TOP_SLICE_STAGE=place`, and `make ci` runs the same targets in series. `make signoff`
builds both levels to GDS and runs both sign-off runs and the project's own checks. The
targets, stages and their inputs are in `doc/flow.rst`.
