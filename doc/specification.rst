Yungas-SHP partitioner specification
====================================

Yungas-SHP is the hash shuffle partitioner of a query offload chip. It takes rows of 128
bits (a 64-bit key and a 64-bit payload) from two 512-bit AXI4-Stream ports, hashes each
key to one of 2 to 256 destinations, and returns the rows in batches of 256, grouped by
destination, on two 512-bit AXI4-Stream ports. It is built in ASAP7 at 1.06 GHz in two
levels: the slice ``shp_slice``, hardened once and placed ``NUM_SLICES`` times, and the
top ``shp_top``. The ports, registers and the outcome of every request are given in the
interface specification.

Levels and sizes
----------------

======================= ========================================================================
Item                    Value
======================= ========================================================================
slice                   ``shp_slice``, instances ``u_slice_0`` to ``u_slice_5``
top                     ``shp_top``
slice count             ``NUM_SLICES`` = 6 (6 to 8 allowed)
macros per slice        four ``fakeram_256x128`` (16.72 x 84 um), four ``fakeregfile_64x64`` (8.36 x 28 um)
clocks                  ``clk`` 943 ps, ``apb_pclk`` 10 ns, asynchronous to each other
modes                   ``func``, ``shift`` (``clk`` and ``apb_pclk`` at 10 ns)
corners                 SS (0.63 V, 100 C) for setup, FF for hold, TT for power
timing margins          28 ps setup and 8 ps hold uncertainty, 5% OCV, 10% on the SRAMs
======================= ========================================================================

Slice count
~~~~~~~~~~~

The slice count was fixed after the first synthesis of each level, so that the total comes
nearest to the 209,000 cells planned. The flow's synthesis (runs record Trial synthesis
and the slice count) gave 31,712 cells for the slice (1,944 of them buffers) and 36,005
for the top at eight slices, of which about 2,400 cells belong to each slice column (its
link and lane stations and the column copies of reset and configuration).

============ ================= ================= ==========================
Slices       Slice cells       Top cells         Total
============ ================= ================= ==========================
8            253,696           36,005 (measured) 289,701
7            221,984           33,600 (estimate) 255,600
6            190,272           32,619 (measured) 222,891
============ ================= ================= ==========================

Six slices come nearest, so ``NUM_SLICES`` is 6. The synthesis of the top at six slices
(``make top-synth`` at commit 85f977c, with the dealer's holding register) gave the 32,619
cells in the table. The throughput scales with the count, and six slices carry 6 x 256 /
291 = 5.28 rows per cycle, against 5.19 that the limit of 296 cycles a batch gives. The
goal of 6.9 rows per cycle holds for eight slices only. The slice is larger than the
24,000 cells first estimated because of its two hash lanes (7,540 cells each in the trial
synthesis, six constant multiplies of 32 bits) and their reducers (1,580 each).

Slice
-----

Units
~~~~~

==================== =========================================================================
Unit                 Job
==================== =========================================================================
``shp_link_in``      input register and skid buffer of the link, fill address, fill spacing
``shp_hash_lane``    MurmurHash3 x86_32 of the key, one constant multiply per stage
``shp_reduce``       destination = (hash x ``cfg_dest_count``) >> 32, one stage
``shp_count``        histogram read-modify-write with written flags and forwarding
``shp_scan``         exclusive prefix sums of a histogram into the offset table and the map
``shp_scatter``      staging read, second hash lane, offset read-modify-write, output write
``shp_drain``        two-level run search in the map, end offsets, output read, lane registers
``shp_batch_engine`` buffer ownership, the batch schedule and its interlocks
wrappers             ``shp_sram_sp_256x128``, ``shp_sram_tp_64x64``, ``shp_clock_gate``,
                     ``shp_reset_stage``
==================== =========================================================================

Two hash lanes are used: one for counting while a batch fills, and one for the scatter,
which recomputes each row's destination from the staging buffer while the counting lane
works on the next batch. A single shared lane would halve the throughput.

Memories
~~~~~~~~

Batch *N* uses the buffers of index *N* mod 2. The staging buffers hold rows in arrival
order, the output buffers in destination order. A histogram or offset word holds four
16-bit counters, and counter *d* is in word *d* >> 2 at bits
16(*d* mod 4)+15:16(*d* mod 4).

Counting is a read-modify-write of one counter per cycle. The word is read, its counter
incremented in the next cycle and written back with the mask of that counter. A word
written in the cycle in which it is read again is forwarded from the write stage and not
read from the SRAM, whose behaviour for a read of the word being written is undefined.
This loop of SRAM output, forwarding multiplexer and 16-bit increment is the slice's
critical path and cannot be pipelined further.

Each histogram has a 64-bit register of written flags, cleared by reset and by the scan.
A word whose flag is clear reads as zero, so no stale count survives a reset or a
previous batch. The first write of a word whose flag is clear enables all four mask lanes
and writes zeros in the other three counters, because otherwise the other counters keep
the counts of an earlier batch once the flag is set.

The scan reads the 64 histogram words once, writes the exclusive prefix sums to the
offset table, sets the occupancy map (one bit per destination, count above zero, one map
per buffer) and clears the flags. The scatter then increments ``offset[dest]`` for each
row and writes the row to that address of the output buffer, so after the scatter the
offset table holds the end of each run. The drain walks the map, reads each run's end
offset ahead of the rows, and streams the output buffer in address order.

Batch schedule
~~~~~~~~~~~~~~

Cycle 0 is the first row of batch *N* in the slice's input register. Without backpressure
and at any destination count:

=========== =========================================================== ===============
Step        Resources                                                   Cycles
=========== =========================================================== ===============
fill N      staging[N mod 2] write, histogram[N mod 2] counting         0 to 255
count tail  counting lane, reduce and counter of the last row           at most 10
scan N      histogram[N mod 2] read, offset[N mod 2] write, map          at most 68
scatter N   staging[N mod 2] read (from 10 cycles before the scan ends) 256
drain N     output[N mod 2] read, offset[N mod 2] and map[N mod 2] read  256
=========== =========================================================== ===============

Fill *N* + 2 needs staging[*N* mod 2], which the scatter of batch *N* releases. Because
the scatter's staging reads start while the scan finishes, two batch periods cover
256 + 10 + 68 - 10 + 256 + 2 hand-over cycles = 582 cycles, a period of 291 cycles against
the 296 allowed. The count tail and scan lengths are therefore hard limits on the depth of
the counting lane and the scan.

Left to itself, continuous input would start fill *N* + 1 right after fill *N* and fill
*N* + 2 only when staging is free, so batches would complete alternately 256 and 326
cycles apart. The mean would be 291, but every batch must close within 296. The link
input therefore holds ``in_ready`` low so that consecutive fills start at least 291
cycles apart, which spaces the completions evenly at 291 cycles without changing the
mean rate.

Interlocks
~~~~~~~~~~

The schedule above holds without backpressure. An egress stall delays the drain, and these
interlocks keep every buffer consistent under any stall:

* Fill *N* + 2 starts only when scatter *N* has read all of staging[*N* mod 2] and scan
  *N* has read histogram[*N* mod 2].
* Scan *N* + 2 writes an offset word and its four map bits only after drain *N* has passed
  that word, so a stall delays scan *N* + 2 by the stall alone.
* Scatter *N* + 2 starts its staging reads only when drain *N* has read its last output
  row and scan *N* + 2 has at most the early-start margin left. Without the first
  condition, a stall after drain *N* has read its end offsets would let scatter *N* + 2
  overwrite output rows not yet sent.

The second interlock is kept by a live flag for each buffer, set when the buffer's scan
finishes and cleared when its drain's search ends. While the flag is set, the scan of that
buffer writes word *w* only if the drain is reading that same buffer and its position is
above 4 *w* + 3. The drain has a single position, which belongs to the batch it is
reading:

=============================================== ==========
Drain *N*                                       Position
=============================================== ==========
starts                                          0
reads the end offset of destination *d*         *d* + 1
ends its search with no destination left        256
=============================================== ==========

Until drain *N* starts, the drain is idle or reads the other buffer, so scan *N* + 2 waits
at word 0 whatever the position of drain *N* - 1. Once the search of drain *N* has ended,
its flag is clear and scan *N* + 2 runs while rows of batch *N* are still read, which the
third interlock allows for. Drain *N* + 1 starts only after drain *N* has read its last output
row, so its search never overlaps drain *N*, and the run queue and the output address
serve one batch at a time.

Each interlock is an assertion in the RTL that every testbench run checks.

Drain
~~~~~

The drain finds the occupied destinations of its batch's map in increasing order, reads
the end offset of each from the offset table, and streams the output buffer in address
order, one row a cycle.

A drain starts in the cycle of its scatter's last output write, which is also the
scatter's last offset write-back. A batch that was scattered while the drain read the
batch before starts in the cycle after that drain's last output read, and the drain's
buffer select changes in the same cycle.

The search works on registered copies of the map and of its 16 group flags, one for each
group of 16 destinations. Both are registered in the same cycle from the live map of the
drain's buffer, so they are one cycle old together. A single set of copies serves both
buffers and follows the buffer select. The search state holds the destinations of the
group being read that are still to be found, and the whole of the next occupied group. A
search takes the lowest of them with one 16-bit priority encoder. When it moves on to the
next group, the occupied group after that one is looked up from the flags in the same
cycle. The destination found is loaded into a request register, which drives the offset
SRAM's read enable and address for one cycle.

In every cycle in which the search does not run, its state is loaded from the copies,
with nothing left of a group being read and the first occupied group as the next group.
The first search of a batch therefore takes the first destination from the preloaded
group and looks up the second occupied group in the same cycle. It is made in the cycle
of the start if the state was loaded from the copies of the drain's own buffer. After
another drain, that holds from the third cycle after its last output read, one cycle for
the copies to follow the buffer select and one for the state. A batch that starts
earlier waits for that cycle.

========= =================================================================
Cycle     Step for one destination
========= =================================================================
0         search, request register loaded
1         offset read from the request register
2         end offset into the run queue
3         first output read of the run
4         output row into the output queue or the lane register
5         row in the lane register, ``out_valid`` high
========= =================================================================

When a waiting batch starts right after another, its first offset read therefore comes
four cycles after the last output read of the batch before, and with ``out_ready`` high
its first row is offered six cycles after that batch's last row.

The run queue holds four runs, because a destination reaches it three cycles after its
search, and runs of one row need a search in every cycle. A search is made only while the
runs in the queue, in the request register and in the offset read stage number fewer than
four, so every end offset that is read has a place. The search ends in the first cycle in
which it runs and finds no destination left. The drain therefore reads one output row a
cycle whatever the destinations. A one-row batch whose close follows its row at once
leaves the slice 83 cycles after its close, and one whose row came earlier leaves up to 8
cycles sooner (interface specification, section Slice interface).

The output queue holds two rows in front of the lane register. An output read is made
only while the rows in the queue and the read in flight number fewer than two. This is
decided from registers, and ``out_ready`` reaches only the lane register's enables and the
queue's read side. Because the read in flight is counted, the queue cannot overflow
while ``out_ready`` is low, and because two rows are kept ahead of the lane register, it
takes a row in every cycle once ``out_ready`` is back.

The scan reads histogram word *w* in its cycle *w* + 1, counting its start as cycle 0,
writes the word's map bits in cycle *w* + 3 and its offsets from the write register in
cycle *w* + 4. Its last map write is in cycle 66 and its last offset write in cycle 67,
its last. The scatter starts at the earliest with the scan's read of word 56, in cycle
57, and reads staging from the next cycle. A row read from staging in cycle *s* has its
offset read in cycle *s* + 10, and its output write and offset write-back in cycle
*s* + 11. The scatter's first offset read thus follows the scan's last offset write by
one cycle, and a batch starts at least three cycles after its scan's last map write,
exactly three when a one-row batch is scattered at once. Such a batch, whose close
follows its row at once and is in the input register in cycle *c*, is scanned from
*c* + 9, scattered from *c* + 66 and drained from *c* + 78.

At the batch period, drain *N* starts in cycle 589 of batch *N*, and its search ends at
most 256 cycles later, because the last destination is searched at least three cycles
before its first row is read. Scan *N* + 2 reads its first word in cycle 848, so without
a stall it never waits for drain *N*. A run of 252 rows ahead of four one-row runs
reaches that bound, with the search ending in cycle 845.

The copies are a cycle old, which is safe for three reasons:

* Scan *N* + 2 rewrites an offset word and its map bits only once the position of drain
  *N* has passed the word. The position moves past a destination in the cycle of its
  offset read, so every offset still to be read lies at or above it.
* The search loads a group only when it lies above every destination already found, so
  it never loads a word that the scan has rewritten behind the position.
* A batch starts at least three cycles after its scan's last map write. The copies take
  one of those cycles and the search state one more.

Assertions check that every destination found is the next occupied one of the live map,
that the search ends with none left, that the copies are current when a batch starts on
a search state of its own buffer, that no offset is read behind the position, and that
neither queue overflows.

Pipeline
~~~~~~~~

Every slice output is a register output next to its pin, and every input is captured in a
register next to its pin, except ``out_ready``. It drives the enables of the lane
registers directly, because a ready seen a cycle late would send a row twice, and a
registered ready that is safe gives only half a row per cycle. The drain's output queue
in front of the lane registers absorbs the SRAM's read latency.

An SRAM's address, data and enables are driven from registers through little logic:
the multiplexer of each buffer that selects the unit, and for enables the unit's own
valid and buffer terms. The scan writes an offset word from a register, a cycle after
its map bits, and the scatter and the drain read the offset table from request
registers. The exceptions are the two read-modify-write loops. The write data of the
count and of the scatter, and the scatter's output address, come from the SRAM's read
data through the forwarding multiplexer and the increment, and the histogram read
enables take the written flag of the word read. ``make sram-depth`` counts the logic
stages into every SRAM pin in a quick synthesis of the RTL, and ``make
sram-depth-routed`` in a routed slice.

Top
---

==================== =========================================================================
Unit                 Job
==================== =========================================================================
``shp_ingress``      two port registers with registered ``tready``, at the west edge
``shp_dealer``       packs the kept rows, deals them round-robin, sends the closes
``shp_link_station`` two registers (main and skid) with registered ready on each link and lane
``shp_egress``       collects the lanes into beats for ``m0`` and ``m1``, at the east edge
``shp_ring``         the two ring stations, one group of bits under each column
``shp_apb``          APB4 slave in the ``apb_pclk`` domain
``shp_core_regs``    configuration registers and counters in the core domain
``shp_reset``        reset synchronizers and the core reset pipeline to the slices
==================== =========================================================================

A row accepted at edge *k* is in the port register after edge *k*, in the dealer register
after *k* + 1, in the link station after *k* + 2 and in the slice's input register after
*k* + 3. Below eight slices, a row that waits in the dealer's holding register (below) is
there after *k* + 1 and reaches each later stage one edge later, the slice's input
register after *k* + 4, which is the limit of four cycles. The egress path is the slice's
lane register, the lane station and the egress row register. A station's skid register
takes the row that arrives in the cycle after its registered ready falls, so the ready
falls only when both registers are full, and a station passes a row in every cycle while
the stage after it takes one. A slice's ``out_ready`` is its lane station's ready.

No input port reaches a clock gate's enable in the cycle it arrives, because the gates
sit high in the top's clock tree and see ``clk`` about 220 ps before the mean arrival
from which the port budgets count. The ingress port registers are therefore clocked
whenever the registered ``tready`` is high, with or without ``tvalid``. The dealer marks
rows pending only when a beat is accepted, and it raises ``tready`` only when the port
register gives up all its rows on that edge, so a beat loaded without ``tvalid``
overwrites nothing and is never dealt.

Each egress lane has two row registers, and a read pointer selects the one on the port. A
row from the lane station is written into the other register, or into the selected one
while the port has no beat, and the write enables and the gates' enables come from
registers alone. Taking a beat only moves the pointer, so ``tready`` reaches the pointers
and the valid bits of the lanes and no data register, which are 90 flip-flops for ``m0``
and 48 for ``m1`` at six slices. The pointer is kept as a one-hot pair of flip-flops for
every 16 bits of ``tdata`` and for each lane's ``tuser``. Each port bit is then one AND-OR
cell after its two registers, and each select drives 16 of them. The beat on the port
carries the row of every lane that had one when it was formed, and while it is held a lane
takes one more row into its other register, because the lane station sees the registered
ready a cycle late.

The dealer deals at most one row to each slice in a cycle, so at six slices it deals at
most six of the eight rows that two full beats offer. Below eight slices a holding register
of four rows takes over the oldest partly dealt beat and frees its port register. Without
it the rows left over from a pair of beats would block a port register, and the ports'
turn taking would then deal 16 rows in 3 cycles, fewer than the slices take. With it, six
slices are dealt six rows in every cycle of a sustained stream.

Every configuration register and counter lives in the core domain, and the APB block
reaches them through a four-phase request and acknowledge handshake. A reset of either
domain therefore leaves no second copy of the configuration behind. The request is a level
held with its address and data until acknowledged, so an access made while the core
domain is in reset simply waits and is performed after it.

Both halves of the handshake take the APB reset, the core's half through a synchronizer
on ``clk`` and one more register, and the core reset leaves them alone. A core reset
therefore never drops an acknowledge on its way to the APB block, and never lets the core
take a request that it has already served as a new one, which would perform the access
twice and rewrite the response while the APB block reads it. While the core domain is in
reset the acknowledge can only fall and no access is performed. The register file takes
the core reset from the last register of the reset pipeline, not from the synchronizer,
so that its registers and its access gate change on the same edge, and an access is
performed either wholly before the reset or on the reset state after it.

Clocking, resets and scan
-------------------------

``clk`` enters the top on the west edge at the spine. The top's tree is balanced against
each slice's own insertion delay, so that the spine stations and the slices' port
registers see the same arrival within the skew limit of the port registers (5% of the
period or 30 ps). The slice's insertion delay is the mean clock arrival at its registers,
measured on the routed slice with its parasitics at SS and at FF, since its budgets count
from that mean. The SRAM clock pins are on the register tree.

Both resets are synchronized by two ``DFFASRHQNx1`` cells with asynchronous assertion,
outside the scan chains, because a scan flop of ASAP7 has no asynchronous reset and a
chain through a synchronizer would break the crossing structure. Their outputs force the
ports' ``tready``, ``tvalid`` and ``pready`` low in the cycle of the assertion. The core
reset then runs through a register pipeline to the slices, and the top's own logic is
released from the same pipeline on the edge on which the slices are released. The top
can therefore never run while a slice still drives a row from before the reset. The
pipeline's column stages and the register that takes ``rst_n`` inside each slice are
``DFFASRHQNx1`` cells as well, behind ``shp_reset_stage``, preset by the synchronizer's
output and by the slice's ``rst_n``. A slice is thus in reset from the moment ``rst_n``
falls, whatever its registers held at power-up, and its SRAMs stay idle until it is
released, on the same edge as before. A reset held low for four cycles of its clock
covers the synchronizer and that pipeline. The egress ``tvalid`` is gated by a copy of
the synchronizer output in a third ``DFFASRHQNx1`` at the east edge, which asserts with
``rst_n`` and releases one edge later, while the egress registers are still in reset. A
gate from the synchronizer at the west edge would spend most of the 445 ps of the egress
outputs on the wire.

Every other flip-flop is a scan flop with a synchronous reset or none. Each slice has four
chains, stitched after its clock tree is built, so that neighbours on a chain share a
clock leaf. The leaves are taken in order of their angle seen from the scan pins, and each
chain runs out through the west half of its leaves and back through the east half. SI
takes QN of the flop before it, so the shift data is inverted at every stage, and each
chain reaches its ``scan_out`` pin through a buffer. The top joins the chains of each row
of slices in series and adds its own chains, 16 in all, with the ``apb_pclk`` flops on
chains of their own. Clock gates are ``ICGx1`` cells behind ``shp_clock_gate``, with the
test enable on ``scan_en``. The top's tree puts the delay that all registers behind a gate
share in front of the gate, so that a gate sees ``clk`` only its own subtree ahead of its
registers.

============ ======================================
Chains       Path
============ ======================================
0 to 3       chain *n* of slices 0, 1 and 2
4 to 7       chain *n* - 4 of slices 3, 4 and 5
8 to 14      the top's ``clk`` flops
15           the top's ``apb_pclk`` flops
============ ======================================

The chains' lengths are given in the integration notes, section Scan.

The top's own chains are stitched by location on the placed top. The ``clk`` flops are
taken in a serpentine over columns of 4.32 um from the west edge to the east edge and
dealt to chains 8 to 14 in turn, so that every chain runs from its ``scan_in`` pin on the
west edge to its ``scan_out`` pin on the east edge. Each chain starts at a buffer next to
its ``scan_in`` pin and ends at a buffer next to its ``scan_out`` pin.

Floorplan
---------

Slice
~~~~~

The slice outline is derived from a utilization of 54% of standard cells and macros over
the core. The macros take 4 x 16.72 x 84 + 4 x 8.36 x 28 = 6,554 um2. The slice is placed
with its pins along the south edge, facing the spine, and the SRAMs stand along the north
edge. The four 256x128 SRAMs form two pairs, staging at the west and output at the east.
The west SRAM of each pair is flipped (MY), so that both pin edges face a channel of about
16 um, in which the pair's multiplexing sits. The four 64x64 SRAMs stand between the pairs,
histograms above offsets, their pin edges facing a central channel of 24 um, which takes
their 832 signal pins and the scan and update logic that serves both buffers. A logic
band along the south edge holds the input register and counting lane at the west, the
batch engine and scatter lane in the middle, and the drain at the east.

Pins are on M5 along the south edge: the link input in the west third, the lane output
in the east third, and configuration, status, reset, scan and ``clk`` in the middle.

Top
~~~

The top is a rectangle twice as wide as tall. Slices 0 to 2 form the north row (R0) and
slices 3 to 5 the south row (MX), so every slice faces a spine between the rows. With a
slice of width *W* and height *H*, west and east strips of width *E*, two channels of
10 um between the three columns, a spine of height *S* and 10 um at the north and south
edges:

* width = 2 *E* + 3 *W* + 2 x 10
* height = 2 *H* + *S* + 2 x 10

The slice's outline comes first. Its core area is (standard-cell area + macro area) / 0.54
= (4,098 + 6,554) / 0.54 = 19,726 um2 after the first synthesis. The slice is made as wide
as its aspect limit allows, because the three columns must span twice the height of the
top: 170.208 x 116.64 um (a ratio of 1.46, with the width on the 0.432 um site grid and
the height on the 2.16 um row pair grid), a core of 19,569 um2 at 54.4%. A ratio of 2:1
then gives *E* = *S* - 12.0 um. A spine of 44 um leaves strips of 32 um, so the top is
594.6 x 297.3 um. A spine of 70 um, as sized for eight slices, would need strips of 58 um
here, and three columns carry fewer stations than four. The ingress registers sit in the
west strip with the ingress pins over the middle 200 um of the west edge, and the egress
registers in the east strip likewise. The dealer is at the west end of the spine, the
egress assembly at the east end, and the APB block at the west end near the APB pins on
the north edge above slice 0. The ring runs straight from the north edge to the south
edge on M7 over the slices, 174, 173 and 173 bits over the three columns, with both
stations in the spine under that column. Top signals use M2 to M7, and only M6 and M7 over
the slices.

Budgets
-------

Top ports
~~~~~~~~~

================== ================= ========== ==================================
Interface          External delay    Clock      Time left inside the top
================== ================= ========== ==================================
ingress, west      380 ps            ``clk``    535 ps from pin to port register
egress, east       470 ps            ``clk``    445 ps from egress row register to pin
ring, north/south  425 ps each side  ``clk``    490 ps to and from the stations
APB, north         4 ns of 10 ns     apb_pclk   5.97 ns
scan in ``shift``  40% of 10 ns      ``clk``    5.97 ns
================== ================= ========== ==================================

Every budget counts from the mean clock arrival at the registers of that port, at each
corner. The neighbours' clock latency is taken to be the same, so the chip's clock
distribution must deliver ``clk`` to the neighbours' port registers within 30 ps of the
mean arrival at the partitioner's, at SS and at FF. Under that condition the insertion
delay of the top's tree is not charged to the 445 ps of the egress outputs, and inputs
with a minimum external delay of zero get no hold deficit from it. The boundary registers
get the same insertion as the spine stations, so that the skew between them and the
adjacent stages stays within that of the rest of the tree.

Slice ports
~~~~~~~~~~~

The slice's budgets are derived from the top floorplan for the worst placement, slices 2
and 5 at the east end of each row, as R0 and as MX. They are kept in the slice's budget
file and in the slice's sign-off configuration. The derivation is in the section
Slice port budgets of the integration notes.

Power
-----

The slice's grid is M1 and M2 rails and M5 straps. The M5 straps are the slice's power
pins, and they cross the SRAMs' M4 supply rails, which reach the grid only through them.
The top adds M6 and M7 straps over the slices, an M8 mesh over the whole die, and M9
straps under the bumps. Each rail has a bump every 50 um in both directions, and the
chip's bump plan that this assumes is given in the integration notes.

===== ============== ======== ================================ ======================================
Layer Level          Width um Pitch of a rail                  Placement
===== ============== ======== ================================ ======================================
M5    slice          0.12     two straps every 5.376 um        VDD and VSS in pairs 0.288 um apart,
                                                               one pair across the 64x64 tables'
                                                               middle
M6    top, slices    0.288    5.4 um                           a VDD and VSS pair across each slice's
                                                               centre line
M7    top, slices    0.544    5.4 um
M8    top            1.9      8.925 um                         VDD on both rows' centre lines, VSS
                                                               halfway, unbroken across the die
M9    top            1.9      six straps 4.1 um apart a bump   VDD and VSS columns alternate every
                              column, a column every 50 um     25 um
===== ============== ======== ================================ ======================================

The M8 pitch divides the 160.65 um between the two rows' centre lines exactly (18 pitches),
so that R0 and MX slices have the same feed points. It is the finest such pitch at which
1.9 um straps stay more than 2 um apart, because pdngen drops, without a message, a strap
that comes within twice the 1 um spacing of wide metal of another strap on its layer.

Static IR drop is limited to 3% of the supply per rail, taking 3.0 mW for each 256x128
SRAM and 1.2 mW for each 64x64 SRAM. The drops of the two levels add, so the limit is
shared as 1.0% inside the slice and 2.0% at the top. Sign-off adds these figures to the
macros' Liberty power at the workload, so a 64x64 table counts 7.04 mW (10.1 mA on each
rail at 0.7 V) and a 256x128 SRAM 5.99 mW (8.6 mA). The slice's own analysis is fed only
at the points where the top's M8 straps cross its M5 straps, because a strap fed along
its whole length hides the drop along it.

The two tables of a column draw 0.36 mA per um of their height on each rail, through the
three straps of that rail over them. A 0.12 um strap has 3.86 ohm/um (0.463 ohm per
square), so feed points S apart drop at most j r S^2 / 8, with j = 0.12 mA/um per strap.
That is 4.6 mV at the 8.925 um of the M8 pitch, against 7 mV for 1.0%, and would be 18 mV
at twice that pitch. Sign-off draws a macro's current at the middle of each of its M4
supply rails (5.1 ohm/um), so the pair of straps across the tables' middle also removes
about 2.5 mV of rail. At the top, it draws each slice's 100 mA on each rail at the middle
of the slice's M5 straps, along its centre line, and the M6 pair there, M7 every 5.4 um
and the VDD M8 strap on the line carry it up to the mesh. The figures of the grid are in
the runs record Power grid of both levels.

Threshold voltages
------------------

Flip-flops and clock buffers are LVT. Repair may use RVT and SLVT, with SLVT at most 35%
of the cells at each level.
