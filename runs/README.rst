Runs
====

One row a run that decided something. A ``+`` after a commit marks a run on files that
the next commit changed. WNS and TNS are setup at SS with the flow's SDC
(scan flops, clock gates, 5% OCV, 28 ps uncertainty) and estimated parasitics; hold is
at FF before the clock tree and propagated after it. Sign-off rows give sign-off's own
figures with extracted parasitics. Overflow and DRC are empty until a run reaches routing.

========== ======== ============================ =============== ======== ========== ======= ======== ===== =====================
Commit     Level    Run                          Stage           WNS ps   TNS ps     Hold ps Overflow DRC   Area
========== ======== ============================ =============== ======== ========== ======= ======== ===== =====================
8d71214    slice    first synthesis              synthesis                                                  31,712 cells, 4,098 um2 + macros
8d71214    slice    first placement, 156.8x127.4 global place    -70.2    -783       -4.8                      
8d71214    slice    first placement, 156.8x127.4 detailed place  -2.1     -2.1       -4.7                      58% placed
2df516f    slice    outline for six slices       global place    -137.6   -2,162     -4.7                      
2df516f    slice    outline for six slices       detailed place  -11.8    -21.6      -4.5                      170.2x116.6 um, 57.6%
3feddc5    slice    map write decoded per word   detailed place  -23.7    -53.2      -4.9                      57.5% placed
7582f13+   top      first placement, 6 slices    detailed place  -834.7   -2,027,763 -0.1                      33,252 cells, 72% with slices
85f977c    top      scan_en held, egress gate    global place    -208.9   -14,791                              
85f977c    top      scan_en held, egress gate    detailed place  -34.1    -66.8      -0.1                      32,619 cells, 72% with slices
85f977c    top      placed again, same inputs    detailed place  -35.5    -70.4      -0.1                      does not repeat exactly
85f977c+   top      egress registers fenced      repair, place   -4.1     -10.8                             legalization failed
93afb0f    slice    chains, repair after tree    clock tree      -91.8    -691.4     -6.3                      3,614 flops in 4 chains
93afb0f    slice    chains, repair after tree    global route    -210.5   -2,288     -225.9  0                 stopped in hold repair
c92197e+   top      tree on placed slice view    clock tree                                                 stopped, RSZ-0060 at 10,323 hold buffers
c92197e+   top      builder's slice latency      clock tree      -1,338                                     before repair, gate enables -330.6, stopped
89f5ad3    top      own slice tree, root delay   clock tree      -79.2    -747.7     -6.3                      11,100 hold buffers
675e1a7    top      repair held to setup         global route    -107.3   -1,140     -42.6   0                 1.15 m of wire
142b35d    slice    SRAM clocks on leaves        clock tree      -46.3    -141.2     +4.6                      4,687 hold buffers
52912bc    slice    key registered in lane       clock tree      -1.3     -1.6       +9.4                      4,263 hold buffers
52912bc    slice    key registered in lane       global route    -122.9   -1,613     +10.0   0
52912bc    slice    key registered in lane       detailed route                                       0     245,494 um of wire
52912bc    slice    key registered in lane       sign-off        -183.3   -2,991     -6.7             0     5,127 um2, 68.7 mW
0a0653c    slice    frozen RTL, second strap set detailed place  -0.8     -0.8       -4.8                      32,200 cells
76b38bb    slice    frozen RTL, second strap set clock tree      -8.9     -9.2       +8.0                      3,853 hold buffers
8c7121c    slice    frozen RTL, second strap set global route    -74.6    -1,216     -317    0                 stopped in hold repair
37dead0    slice    SRAM clocks on own buffers   clock tree      -7.4     -9.3       +7.8                      4 chains of 984 flops
37dead0    slice    SRAM clocks on own buffers   global route    -107.4   -7,548     -140.5  0                 stopped in hold repair
721021e    slice    channel mouth buffers        clock tree      -157.6   -6,477     -65.2                     stopped, GRT-0116 after repair
eabce67    top      second run, 37dead0 abstract clock tree      -97.6    -919.1     -9.2                      10,666 hold buffers
eabce67    top      second run, 37dead0 abstract global route    -97.6    -1,224     -61.5   0                 1.14 m of wire
eabce67    top      second run, 37dead0 abstract detailed route                                       351   passes 0 to 3
eabce67    top      second run, 37dead0 abstract final           -75.4    -4,498     -68.7                     extracted, SPEF a corner
8ecd1f6    flat     stand-in, placed levels      flat in sta     -35.5    -345.1     -4.8                      slice 57.5%, top 71.6%
bf99a3d    slice    frozen RTL, hold on SPEF     clock tree      -157.7   -6,246     +10.0                  4,748 hold buffers, 14 min
e7778a8    slice    frozen RTL, M3 0.10 M5 0.15  global route                                0              28.6% of tracks
e7778a8    slice    frozen RTL                   detailed route                                       0     256,233 um, 21 min
309e1e2    slice    frozen RTL, full reroute     ECO, extracted  -149.8   -974.0     +3.9             0     390 hold buffers
309e1e2    slice    frozen RTL                   sign-off        -149.8   -974       -9.1             pass  OPEN, 69.9 mW
47ae417    top      eabce67 top, routed slice    sign-off        -67.6    -4,559     -103.2           51    OPEN, 450.8 mW
47ae417    flat     sign-off runs of both levels flat in sta     -149.8   -13,919    -180.9                 607 port slack misses
2af1cf2+   top      scan_en free, no multicycle  detailed place  -629.6   -1,260,184 -0.1                      stopped, scan_en paths
2af1cf2+   top      scan_en multicycle, 2 clocks clock tree                          -80,865                   stopped, apb_pclk hold
2af1cf2    top      routed slice's views         detailed place  -66.4    -151.6     -0.1                      72% with slices
2af1cf2    top      routed slice's views         clock tree      -157.1   -5,004     -7.0                      15,301 hold buffers
2af1cf2    top      routed slice's views         global route    -139.6   -1,339     -77.4   0                 1.16 m of wire
2af1cf2    top      routed slice's views         detailed route                                       0     passes 0 to 11
2af1cf2    top      routed slice's views         final           -114.9   -3,538     -85.3                     extracted
2af1cf2    top      routed slice's views         sign-off        -140.9   -3,934     -62.5            pass  FAIL on stale rows, 451.2 mW
2af1cf2    flat     sign-off runs of both levels flat in sta     -149.8   -9,706     -151.1                 ring_in hold, FF -80.0
dee1a83    slice    preset reset register        global place    -2.0     -2.9       -4.9
dee1a83    slice    preset reset register        detailed place  +2.7     0          -4.7                      57.9% placed, 3,935 scan flops
51399c7+   slice    preset reset register        clock tree      -90.7    -433.2     -52.3                  6,251 hold buffers
51399c7+   slice    preset reset register        detailed route                                       0     about 21 min
3322f28+   slice    preset reset register        ECO, extracted  -483.0   -17,044                           before the repair
3322f28+   slice    preset reset register        ECO, extracted  -383.9   -17,958            18       0     33 passes, 1,357 cells
b0694bc    slice    preset reset register        sign-off        -383.9   -17,960    -18.0            pass  OPEN, 70.1 mW
331ea77+   top      trial on 309e1e2 views       clock tree      -171.0   -193,003   -6.0                   stopped, egress enables
331ea77+   top      trial, no leaf moves         clock tree      -170.3   -195,931   -6.0                   stopped
3322f28    top      new slice's views            clock tree      -162.0   -1,478.6                          15,167 hold buffers
3322f28    top      new slice's views            global route    -175.6   -2,129.3   -57.0   0                 2,419 port hold buffers, 30 min
3322f28    top      new slice's views            detailed route                                       0     49 min, 14 threads
a30ecd5    top      new slice's views            final           -181.5   -3,365.8   -74.9                     extracted
a30ecd5    top      new slice's views            sign-off        -188.9   -3,535     -74.9            pass  stopped, cells and nets of one name
e02e597    slice    shift bound of rst_n         sign-off timing -383.9   -17,960    -18.0                     recovery in shift met
0afb7ab    slice    clock-to-output in scan sim  scan shift                                                    4 chains pass
e02e597+   top      port hold on all inputs      global route                                                  stopped, 48 min in one round
496823e+   top      port hold, placement RC      global route                         -57.0                    stopped, signal 11 in legalization
e02e597+   slice    24 um table channel          detailed place  +0.3     0          -4.6                      
e02e597+   slice    24 um table channel          clock tree      -102.3   -2,668     -1.7                      6,815 hold buffers, routed
e02e597+   slice    24 um table channel          global route                                 0                313,433 um of wire
e02e597+   slice    24 um table channel          ECO, extracted  -148.3   -3,731     -68.4                     before the repair
e02e597+   slice    24 um table channel          ECO, extracted  -168.6   -3,192     -6.1             1     37 passes
91241d9    slice    24 um table channel          sign-off        -168.6   -3,191     -6.1             1     OPEN, 70.1 mW
e02e597+   slice    HB hold cells freed          clock tree      -72.4    -986.6     -47.6                     2,716 hold cells, stopped
449d224+   top      slice of 24 um channel       clock tree      -389.4   -9,138     -116.1                    stopped, balanced on no latency
36cb32d    top      slice of 24 um channel       clock tree      -153.5   -1,194     -1.9                      6,292 hold buffers
36cb32d    top      slice of 24 um channel       global route    -115.0   -1,113     -81.0   0                 3,161 port hold buffers
36cb32d    top      slice of 24 um channel       detailed route                                       0     10 passes, 69 min
36cb32d    top      slice of 24 um channel       final           -104.1   -3,059     -76.0                     extracted
82c63fc    top      slice of 24 um channel       sign-off        -101.5   -3,019     -76.0            18    FAIL on stale rows, 453.1 mW
82c63fc    flat     sign-off runs of both levels flat in sta     -168.6   -22,356    -75.7                     858 port slack problems
dbb3e0f    top      slice outputs in hold repair global route                         -43.5                     6,447 port hold buffers
dbb3e0f+   top      every endpoint after ports   global route    -115.1   -1,117     -1.0                      2,313 more hold buffers
7963dc0    slice    clean rebuild                sign-off        -168.6   -3,191     -6.1             1     OPEN, the slice of record again
7963dc0    top      clean rebuild                clock tree      -150.0   -978.6     -1.8                      6,695 hold buffers
7963dc0    top      clean rebuild                global route    -114.0   -1,382     -17.4   0                 15,438 hold buffers, 3 phases
7963dc0    top      clean rebuild                detailed route                                       0     12 passes, 67 min
7963dc0    top      clean rebuild                final           -120.9   -7,094     -11.4                     extracted
7963dc0    top      clean rebuild                sign-off        -121.5   -7,082     -12.6            18    FAIL on new figures, 455.1 mW
74f3e5c    top      egress tready off the gates  synthesis                                                  egress 1,792 flops (+110)
7963dc0    slice    SRAM pin depth of record     routed STA      -168.6                                     17 logic stages to offset raddr
41e079c    slice    drain search ahead           quick synthesis                                            24,561 cells, 12 stages at most
41e079c    slice    drain search ahead           benches                                                    batch 291, 5.278 rows a cycle
c5a6116    flat     own checks, top's own mean   flat in sta     -168.6   -26,421    -12.6                  86 port slack problems
5a377a2    slice    drain cases worked           benches                                                    12 runs, batch 291, latency 83
3961d3f    slice    M5 strap pairs, 8.925 feeds  detailed place  +1.8     0          -4.6                      58.0% placed, scratch IR 0.69% VDD, 0.76% VSS
36af062    top      grid above M7, bumps centred floorplan                                                  scratch IR 1.11% VDD, 1.46% VSS, no V8 cut outside M9
2fd0351    top      station fences by name       detailed place  -12.3    -83.2      -0.0                      placed twice from one floorplan, equal
2fd0351+   top      gates at their sinks' centre detailed place  -53.4    -378.5     -0.0                      dealer gate enables 480 um away, not kept
339c32d+   top      first trunk, 40 um BUFx4     global route    -171.6   -2,754     -6.6    0                 26,075 hold buffers, 13 delay buffers at the root
6d355f0+   top      trunk of 80 um hops          clock tree      -1.1     -8.1       -0.6                      6,415 hold buffers, balance in LVT only
6d355f0    top      trunk of 80 um hops          global route    -24.3    -215.8     -0.5    0                 19,188 hold buffers, slices within 12.5 ps
6d355f0    top      trunk of 80 um hops          detailed route                                       0     1 h 24 min at 14 threads beside other runs
6d355f0    top      trunk of 80 um hops          final           -52.4    -4,022     -5.6                      slices 18 to 26 ps late after routing
ee368ad    top      balance after the tree alone clock tree      -2.0     -18.3      -0.6                      2 SLVT delay buffers, slices within 10.3 ps
ee368ad    top      balance after the tree alone global route    -9.8     -42.9      -1.4    0                 16,735 hold buffers, scratch folder
78375d1+   slice    SRAM branches, hold at pins  clock tree      -99.5    -2,287.5   -106.8                    1,125 hold cells (6,815 before), hold before repair
91285c5    slice    SRAM branches, hold at pins  clock tree      -110.7   -1,810.6   -1.0                      1,633 hold cells, RTL before the drain change
b147295    top      reset cases, random start    benches                                                    12 runs, 5.278 rows a cycle, ring 2
b147295    slice    reset cases, stalled scans   benches                                                    12 runs, batch 291, latency 83
b06d3b0    both     views of the 7963dc0 build   hand-off                                                   6 Liberty read back, FF < TT < SS
c30cba3    slice    new RTL, grid and branches   clock tree      -150.0   -1,354.0   -8.5                   2,216 hold cells, count lane gate enable
c30cba3    slice    new RTL, grid and branches   detailed route  -119.4   -514.8     -18.9            0     17.6 min at 8 threads, extracted
c30cba3    slice    new RTL, grid and branches   ECO             -198.4   -833.5     -15.7            0     -51.4 repaired, lost in the full route
a070899    top      late gates fed higher        clock tree      -1.3     -3.3       -6.9                   registers 649 to 704 ps at SS, scratch
8d7b11b    slice    channel mouths as units      clock tree      -141.3   -1,104.2   +0.2                   2,437 hold cells, latest register 454 ps, scratch
260047e    slice    gated domains evened out     clock tree      -73.9    -859.0     -7.2                   2,446 hold cells, registers 313 to 424 ps, scratch
30fce65    slice    ECO routes changed nets      ECO             -127.3   -703.0     +8.6             0     on the route of c30cba3, 24 slew misses, scratch
e158385    slice    branches, evening, ECO       detailed route  -91.6    -807.5     -10.6            0     extracted, before the ECO
e158385    slice    branches, evening, ECO       ECO             -45.3    -408.1     +8.8             152   DRT-1231 twice, 32 slew misses
e158385    slice    branches, evening, ECO       sign-off        -45.3    -379.8     +8.8             pass  FAIL, 23 passed, IR 0.76%
e158385    top      on the slice of e158385      detailed place  -12.3    -83.2      -0.0                   72% with slices
e158385    top      on the slice of e158385      clock tree      -25.4    -35.8      -0.3                   4,166 hold buffers, registers within 40 ps
2b48aa4+   top      ECO on the 6d355f0 copy      ECO, extracted  -52.4    -4,022     -8.8                      project's SDC on routed wires, 39 slew pins
2b48aa4+   top      ECO on the 6d355f0 copy      ECO, repaired   -8.2     -14.6      +5.0                      legalized, 2,119 cells new or resized, 1,173 hold buffers
2b48aa4+   top      ECO on the 6d355f0 copy      detailed route                                       2,156 stopped, DRT-1231 at pass 2 after 1 h 17 min
0be696f    top      ECO on the 6d355f0 copy      ECO, repaired   -1.3     -1.3       +5.0                      second setup repair, legalized, not routed
57bc2af    slice    ECO whole route, e158385     ECO             -50.4    -489.7     +5.5             0     copy of the e158385 route, 48 slew buffers, 0 slew pins
20b7ac1    top      ECO reroute, 6d355f0 copy    ECO, repaired   -1.3     -1.3       +5.0    0              to the end of global route, not routed
4956e37    slice    clean build, release try     clock tree      -73.9    -859.0     -7.2                   2,446 hold cells, as e158385
4956e37    slice    clean build, release try     ECO             -45.3    -408.1     +8.8             152   as e158385
4956e37    slice    clean build, release try     sign-off        -45.3    -379.8     +8.8             pass  FAIL on 5 stale record rows, OPEN without them
4956e37    top      clean build, release try     clock tree      -25.4    -35.8      -0.3                   4,166 hold buffers
4956e37    top      clean build, release try     global route    -11.1    -26.4      +3.1    0              8,905 hold buffers
4956e37    top      clean build, release try     detailed route                                       72    killed at 48.9 GB in pass 10, not routed
3b3582a    slice    sinks, port leaves, rst_n    clock tree      -81.9    -873.0     -15.8                  2,819 hold cells, worktree
29059ef    slice    gates sized to ICGx4         clock tree      -58.8    -1,036.9   -5.0                   2,419 hold cells, registers 304 to 378 ps
29059ef    slice    gates sized to ICGx4         ECO             -47.3    -398.2     -1.5             0     ECO of 53f1e1b, whole route
29059ef    slice    gates sized to ICGx4         sign-off        -47.3    -398.2     -1.5             pass  FAIL, 24 passed, recovery and port skew met
983998a    top      on the slice of 29059ef      clock tree      -0.5     -0.8       -1.3                   slices 8.0 to 15.6 ps early at SS
ed88f2b    slice    stranded sinks, repeater     clock tree                                                 stopped, GRT-0183 in the slew repair
85dda5a    slice    stranded sinks, no repeater  clock tree      -43.8    -544.0     -1.7                   2,470 hold cells, trial commit of the same step
85dda5a    slice    stranded sinks, no repeater  ECO             -85.4    -984.9     -13.2            0     -130.0 before it, both steps taken out again
ae6534a    top      HB4 hold cells at the ports  clock tree      -15.3    -59.2      -2.7                   2,997 hold cells, slice of 4956e37
ae6534a    top      HB4 hold cells at the ports  global route    -105.1   -10,351    +6.5    0              8,967 hold cells, dealer slot registers
b8cc53c    slice    release 1.0, clean build     ECO             -47.3    -398.2     -1.5             0     as commit 29059ef with the ECO of 53f1e1b
b8cc53c    slice    release 1.0, clean build     sign-off        -47.3    -398.2     -1.5             pass  OPEN, 24 passed, 72.1 mW, IR 0.76%
b8cc53c    top      release 1.0, clean build     clock tree      -1.9     -1.9       -0.7                   3,167 hold cells, 2,727 HB4xp67
b8cc53c    top      release 1.0, clean build     global route    -5.7     -9.5       -5.1    0              9,962 hold cells, 3,716 HB4xp67
b8cc53c    top      release 1.0, clean build     detailed route                                       0     8 passes, 1,033,608 um, peak 25.5 GB
b8cc53c    top      release 1.0, clean build     final           -35.9    -1,026.9   -10.7                  extracted, flow report
b8cc53c    top      release 1.0, clean build     sign-off        -35.9    -1,073.0   -10.7            pass  FAIL on stale rows, 22 passed, IR 1.30%
f18c7e6    slice    ECO clock steps, release DB  ECO             -16.6    -32.7      +7.9             0     5 sink and 14 skew clock buffers
f18c7e6    slice    ECO clock steps, release DB  sign-off        -16.6    -32.7      +7.9             pass  FAIL on stale rows and record, 24 passed
bf4b33b    top      ECO on release top, views    ECO             -23.6    -246.9     +2.9             0     1,284 cells, route 1 h 52 min, 28.8 GB
bf4b33b    top      ECO on release top, views    sign-off        -22.3    -244.9     met              pass  FAIL, 26 passed, flat hold -6.63 ps
adbf722    slice    clean build, new cache       sign-off        -16.6    -32.7      +7.9             pass  OPEN, 27 passed, 72.2 mW, IR 0.76%
adbf722    top      clean build, new cache       clock tree      -1.5     -13.2      -2.0                   3,038 hold cells, 2,616 HB4xp67
adbf722    top      clean build, new cache       global route    +1.1     0          +5.2    0              9,600 hold cells, 3,699 HB4xp67
adbf722    top      clean build, new cache       detailed route                                             one pass, 22,714 violations, 1 h 4 min
adbf722    top      clean build, new cache       ECO             -64.8    -1,024.1   +3.2             0     738 cells, route 94 min, 28.7 GB
adbf722    top      clean build, new cache       sign-off        -64.8    -1,018     +3.2             pass  FAIL on new misses, 25 passed, IR 1.30%
adbf722    top      clean build, rows renewed    sign-off        -64.8    -1,018     +3.2             pass  OPEN, 26 passed, 471.4 mW
21bfe6f    top      repair on routed wires       ECO             -9.3     -14.4      +0.9             0     474 SLVT swaps, 5 buffers, 2 clock moves, route 96 min
21bfe6f    top      repair on routed wires       swaps, in place -5.1     -5.1       +0.9                   23 more SLVT swaps
21bfe6f    top      repair on routed wires       sign-off        -5.1     -5.1       +0.9             pass  OPEN, 27 passed, 471.5 mW, IR 1.30%
========== ======== ============================ =============== ======== ========== ======= ======== ===== =====================

Records
-------

* Trial synthesis and the slice count: ``2026-12-23-trial-synthesis.rst``
* Slice placement: ``2026-12-23-slice-placement.rst``
* Benches and mutants at six slices: ``2026-12-23-benches-six-slices.rst``
* Top placement: ``2026-12-23-top-placement.rst``
* Slice scan chains, clock tree and global route: ``2026-12-23-slice-clock-tree.rst``
* Top scan chains, clock tree and routing: ``2026-12-24-top-route.rst``
* Coverage of the benches: ``2026-12-24-coverage.rst``
* Slice clock tree, routing and first sign-off run: ``2026-12-24-slice-route.rst``
* Flat timing, port slack and utilization, a trial on stand-in inputs: ``2026-12-24-flat-timing.rst``
* Slice clock tree in the SRAM channels: ``2026-12-24-slice-channels.rst``
* Slice of the frozen RTL to GDS and its sign-off run: ``2026-12-24-slice-frozen-route.rst``
* Top GDS, first sign-off run of the top and flat timing: ``2026-12-24-top-signoff.rst``
* Gate-level simulation from random and all-ones starts, and the preset reset register: ``2026-12-24-gatesim-starts.rst``
* Top built again on the routed slice's views: ``2026-12-24-top-rebuild.rst``
* Surviving mutants and the tests added for them: ``2026-12-25-mutant-survivors.rst``
* Both levels built again with the preset reset register: ``2026-12-25-preset-rebuild.rst``
* Reset bound and scan shift of the slice in the shift mode: ``2026-12-25-shift-checks.rst``
* Slice with a 24 um table channel: ``2026-12-25-table-channel.rst``
* Top on the slice of the 24 um table channel: ``2026-12-25-top-table-channel.rst``
* Top hold repair at global route and the clean rebuild: ``2026-12-25-top-hold-repair.rst``
* Egress and ingress registers without a port input on their clock gates: ``2026-12-26-egress-ready.rst``
* The drain's search ahead of the offset SRAM: ``2026-12-26-drain-search.rst``
* The project's own checks on the clean rebuild: ``2026-12-26-own-checks.rst``
* Power grid of both levels, static IR and the V8 vias: ``2026-12-26-power-grid.rst``
* Top clock trunk to the slices, placement order and repairs after the hold repair: ``2026-12-26-top-clock-trunk.rst``
* Slice clock branches, hold at the SRAM inputs and scan order by leaf: ``2026-12-26-slice-clock-hold.rst``
* Reset tests and the surviving mutants: ``2026-12-26-reset-and-mutant-tests.rst``
* Hand-off views of the clean rebuild: ``2026-12-26-handoff.rst``
* Late clock gates at the top, channel branches and the ECO route in the slice: ``2026-12-26-clock-domains.rst``
* Top ECO after routing, on a copy of the routed top of commit 6d355f0: ``2026-12-26-top-eco.rst``
* Slice ECO: slew on detoured wires and a whole detailed route: ``2026-12-26-slice-eco-slew.rst``
* Top ECO: slew buffers and a whole detailed route: ``2026-12-26-top-eco-reroute.rst``
* Slice clock gates, stranded sinks and the reset budget: ``2026-12-26-slice-gates-sinks.rst``
* Clean build of commit 4956e37: ``2026-12-26-clean-build.rst``
* Top hold delay cells at the ingress pins: ``2026-12-26-top-hold-cells.rst``
* Clean build of release 1.0: ``2026-12-26-release-1.0.rst``
* Slice views without the derates on their input checks: ``2026-12-27-slice-view-derates.rst``
* Slice ECO: clock sink buffers, useful skew and margins for the route: ``2026-12-27-slice-eco-clock.rst``
* Top ECO on the routed top of release 1.0: ``2026-12-27-top-eco-routed.rst``
* Core reset during an APB access: ``2026-12-27-handshake-reset.rst``
* Clean build of commit adbf722: ``2026-12-27-clean-build-adbf722.rst``
* Top repair on the ECO's routed wires: ``2026-12-28-top-routed-repair.rst``
* Port order behind a stop of the slices: ``2026-12-29-dealer-port-order.rst``

RTL freeze
----------

The RTL is frozen at commit bd8b673. The last changes before it came from the first
routed slice and its sign-off run (runs record Slice clock tree, routing and first
sign-off run): the counting lane registers its key (52912bc), the drain searches a copy
of the occupancy map (aeb754f), and the SRAMs stay idle in reset (bd8b673). From there
an RTL change needs a reason from a report, a review or a failing test, named in its
commit.

Sign-off's gate-level simulation failed from the all-ones and random starts, because the
slice's reset register and the top's column stages had no reset of their own. Both are
now preset flops behind ``shp_reset_stage`` (519d265, merged in e9143e3, runs record
Gate-level simulation from random and all-ones starts), and the layouts of record are of
that RTL. Egress registers that hold by their own enable (331ea77) were taken back after
a trial build (3322f28, runs record Both levels built again with the preset reset
register).

For the top's setup miss on the egress ``tready`` into the clock gates, each egress lane
has two row registers behind a read pointer (dadee04), and the ingress port registers are
clocked on their ready register alone (74f3e5c), so that no input port reaches a clock
gate's enable (runs record Egress and ingress registers without a port input on their
clock gates). Its benches, mutants and coverage pass.

For the slice's worst setup path in its sign-off run, the drain's search of the occupancy
map into the offset SRAM's read address (-168.6 ps at SS, 45 endpoints), the search runs
a cycle ahead on registered group flags and loads a request register that drives the
SRAM (b6a9f43, runs record The drain's search ahead of the offset SRAM). The same record
found one more deep path into an SRAM pin, the scan's prefix sums into the offset SRAM's
write data (13 logic stages), and the scan now writes the offsets from a register. The
benches pass with the same batch period and latency.

Both changes are in release 1.0, whose clean build took both levels to GDS and through
their sign-off runs (runs record Clean build of release 1.0).
