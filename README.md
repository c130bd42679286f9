# Yungas-SHP

Yungas-SHP is the hash shuffle partitioner of a query offload chip. Rows of 128 bits (a
64-bit key and a 64-bit payload) arrive on two 512-bit AXI4-Stream ports. Each key is
hashed with a seeded MurmurHash3 x86_32 lane and reduced to one of 2 to 256 destinations,
and every slice returns its rows in batches of 256, grouped into contiguous destination
runs, on two 512-bit AXI4-Stream ports. A 520-bit ring link passes through in two cycles.
The design is in ASAP7 at 1.06 GHz, in two levels: the slice `shp_slice`, with four
256x128 and four 64x64 SRAMs, hardened once and placed six times, and the top `shp_top`.

![routed top, cells by unit](doc/images/top_units.png)

The routed top of the clean rebuild of commit 7963dc0 (594.6 x 297.3 um), with the six
slices as outlines and the top's cells coloured by unit: the ingress and dealer at the
west end, the link and lane stations along the slices' pin edges, the ring stations
across the middle of the spine and the egress at the east end. Buffers and the top's
logic cells, whose names carry no unit, take the unit of the cells on their nets
(`make top-picture-units`, described in `doc/flow.rst`). The routed slice of the same
build is in `doc/images/slice_units.png`.

## Status

The design is not signed off, and no release has been named. `make signoff` ran on a
clean clone of commit 4956e37 as the candidate for release 1.0 (runs record Clean build
of commit 4956e37). Its slice ended SIGNOFF FAIL with 24 checks passed, failed only on
five pending rows of the record check that its own `--record` had made stale, so that its
verdict without them is SIGNOFF OPEN. Its top did not route: the detailed router kept 72
violations after ten passes and was killed by the kernel at 48.9 GB, so the top has no
final database, sign-off run or GDS from that build. The top's figures below therefore
come from `make signoff` on a clean clone of commit 7963dc0, the last top that was routed
and signed off (runs record Top hold repair at global route), unless a row names another
run. Every miss stands with its figure and cause in `signoff/pending`. The SRAM figures are
estimates, because the platform's SRAMs have a typical view only.

Closed:

* function, batch period, throughput at six slices, ingress latency and ring latency in
  the testbenches, and gate-level simulation of both levels
* outlines, channels, starting utilization and SLVT share
* scan shift through every chain of both levels, and the four-state reset
* LVS, DRC, routing and static IR drop of the slice

Open:

* slice (clean build of commit 4956e37): setup -45.3 ps at SS, recovery of `rst_n`
  -30.2 ps, clock slew on 24 pins of the scatter's delay line, port register skew at SS
  and data slew on 32 pins
* top (clean build of commit 4956e37): no route, with the `ring_in` pins on M7 at the
  north edge against the core grid's M7 straps and crowding at the ingress pins
* top (record of commit 7963dc0): setup -121.5 ps, output setup -17.3 ps, hold -12.6 ps
  on the ring inputs, data slew on 64 pins, clock slew, port register skew, static IR drop
  and 18 V8 vias in DRC
* flat timing across both levels and the slice ports' flat slack
* the throughput goal of 6.9 rows per cycle, which holds for eight slices only (5.278
  at six)

Changes after the clean build address the slice's misses. The tree stage sizes every
clock gate to ICGx4, moves registers off leaf buffers across an SRAM column, and gives the
port leaves delay buffers with the rest; `rst_n` has a 250 ps budget, with the top's
column reset stages fixed under the slices' reset pins; the ECO buffers loads on routed
detours and routes every net again. A slice of these changes (commit 29059ef with the ECO
of commit 53f1e1b, built in a worktree) read in sign-off: setup -47.3 ps, hold -1.5 ps at
FF, recovery and port skew met, clock slew 62.3 ps on 7 pins and data slew on 3 pins, and
the top's tree stage on it read -0.5 ps of setup and -1.3 ps of hold (runs record Slice
clock gates, stranded sinks and the reset budget). The top's pins that stood against the
grid's straps at the die edge now move clear of them after the grid is built (bd13cdc). The top's ECO now routes every net
again (runs record Top ECO: slew buffers and a whole detailed route), but it has not run
on a routed top and `make signoff` does not run it. The RTL changes since the freeze are
listed in `runs/README.rst`.

## Targets and results

Timing is setup at SS with scan flops, clock gates, 5% OCV and 28 ps uncertainty, on
placement parasitics unless the row names a routed or sign-off run, and the top's slices
are their placed slice's abstract there. "Record" is `make signoff` on the clean clone
of commit 7963dc0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Batch period of every slice | at most 296 cycles | 291 | `make bench-slice`, commits 7582f13, 2ff065b and 41e079c, and the slice's sign-off run of the clean build of commit 4956e37 |
| Rows per cycle, sustained workload | 5.19 at six slices (6.9 at eight) | 5.278 | `make bench-top`, commits 7582f13, 2ff065b, 74f3e5c, 41e079c and b147295, and the top's sign-off run of the clean build of commit 4956e37 |
| Rows per cycle at 7 and 8 slices | 6.05 and 6.92 | 6.126 and 7.038 | `make bench-slices-7-8`, commits 74f3e5c, 41e079c and b147295 |
| Ingress to slice input register | at most 4 cycles | 3 | `make bench-top`, commits 7582f13 and 2ff065b |
| Ring link | exactly 2 cycles | 2 | `make bench-top` and `make bench-slices-7-8`, commits 7582f13, 2ff065b and b147295 |
| Four-state reset | no control output unknown after reset | none in 64 cycles | `make reset-x`, commits 93afb0f and 41e079c |
| Slice placed setup slack | no worse than -47 ps | -23.7 ps (TNS -53.2 ps) | `make slice-place`, commit 3feddc5 |
| Top placed setup slack | no worse than -47 ps | -34.1 ps (TNS -66.8 ps) | `make top-place`, commit 85f977c |
| Slice utilization at start | 54% | 54.9% (57.9% placed) | `scripts/check_floorplan.tcl` of commit c5a6116 on the placed slice of record |
| Slice outline | 1:1 to 1.5:1 | 170.208 x 116.64 um, 1.46:1 | commit 2df516f |
| Top outline | 2:1 | 594.56 x 297.28 um, 2.000:1 | `make top-floorplan`, commit 85f977c |
| Channels between slices | at most 12 um | 9.936 um | `make top-floorplan`, commit 85f977c |
| Cells after synthesis | nearest 209,000 | 6 x 31,712 + 32,619 = 222,891 | runs record Trial synthesis, commit 85f977c |
| SLVT share | at most 35% | 20.4% of the placed slice, 11.4% of the placed top | `make vt-check`, record |
| Slice scan chains | four, stitched by location | 983 and three of 984 flops, shift simulation passes | `make slice-scan-shift`, record |
| Top scan chains | 16, chains 0 to 7 through the rows of slices | 32,605 flops, shift simulation passes | `make top-scan-shift`, record |
| Slice setup and hold, sign-off | not negative | -45.3 ps setup at SS (14 endpoints), hold met at every corner (+8.8 ps), recovery of `rst_n` -30.2 ps | slice sign-off run of the clean build of commit 4956e37 (-168.6 ps setup and -6.1 ps hold in the record) |
| Slice clocks | slew at most 60 ps, port register skew at most 47.15 ps | 249.8 ps slew at TT on 24 pins, 55.7 ps skew at SS on 12 of 325 port registers, met at TT and FF | slice sign-off run of the clean build of commit 4956e37 (41.9 ps and 77.2 ps in the record) |
| Slice static IR drop | at most 1.0% | 0.70% VDD, 0.76% VSS at 72.2 mW | slice sign-off run of the clean build of commit 4956e37 (1.61% and 1.75% in the record) |
| Slice DRC, LVS, routing | clean | DRC, LVS and routing pass (LVS by tracing, with no device extraction on ASAP7); the router's own report kept 152 violations after the ECO | slice sign-off run of the clean build of commit 4956e37 (one M4 short in the record) |
| Top routing | clean | not routed: 72 violations after ten passes, then killed at 48.9 GB | `make top-route` in the clean build of commit 4956e37 (0 violations and 1,097,787 um of wire in the record) |
| Top setup and hold, extracted | not negative | -120.9 ps setup (TNS -7,093.9 ps), -11.4 ps hold | `make top-final`, record |
| Top setup and hold, sign-off | not negative | -121.5 ps setup at SS (298 endpoints), -17.3 ps output setup, -12.6 ps hold at SS and -5.7 ps at FF, gate-level simulation passes | top sign-off run, record |
| Top clocks and data slew | clock slew at most 60 ps, port register skew at most 47.15 ps, data slew at most 320 ps | 167.1 ps clock slew at TT, 58.1 ps skew at SS, 64 pins over in data slew at SS | top sign-off run, record |
| Top static IR drop | at most 2% | 3.49% VDD, 4.16% VSS at 455.1 mW | top sign-off run, record |
| Top DRC, LVS, routing | clean | LVS and routing pass, 18 V8 vias in DRC | top sign-off run, record |
| Top with the clock trunk, extracted | not negative | -52.4 ps setup, -5.6 ps hold, slices within 6.6 ps of each other | flow's route and final stages on the top of commit 6d355f0, not signed off |
| Flat timing, both levels extracted | not negative | -168.6 ps setup at SS, -12.6 ps hold at SS and -12.4 ps at FF | `make flat-timing` of commit c5a6116, record |
| Slice port slack, flat against alone | at most 20 ps worse | 86 problems in 2,592 comparisons | `make port-slack` of commit c5a6116, record |
| Utilization, routed | none given | slice 61.7%, top 72.7% | `make utilization` of commit c5a6116, record |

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
