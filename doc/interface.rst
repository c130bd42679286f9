Interface specification
=======================

The partitioner ``shp_top`` takes rows of 128 bits from two 512-bit AXI4-Stream ingress
ports, deals them round-robin to ``NUM_SLICES`` slices (``shp_slice``), and returns each
slice's batches as contiguous destination runs on two 512-bit AXI4-Stream egress ports.
A row holds a 64-bit key in bits 63:0 and a 64-bit payload in bits 127:64. A 32-bit APB4
port sets the seed, the destination count and the enables, and reads the counters. A
520-bit ring link passes through with a fixed latency. ``NUM_SLICES`` is 6 in the built
design and may be 7 or 8.

All ports but the APB port are synchronous to ``clk``. The APB port is synchronous to
``apb_pclk``, which is asynchronous to ``clk``. The two clocks may have any ratio in which
``clk`` is faster than ``apb_pclk``, each at its rated frequency or slower, and ``apb_pclk``
may stop between accesses.

Top ports
---------

================================== ===== ====== ==========================================
Port                               Width Dir    Description
================================== ===== ====== ==========================================
``clk``                            1     in     core clock, 943 ps
``rst_n``                          1     in     core reset, active low
``s0_axis_tdata``, ``s1_axis_*``   512   in     four rows, row *i* in bits 128 *i* +127:128 *i*
``s{0,1}_axis_tkeep``              64    in     row *i* is kept when bit 16 *i* is 1
``s{0,1}_axis_tlast``              1     in     last beat of this port's part of a stream
``s{0,1}_axis_tvalid``             1     in
``s{0,1}_axis_tready``             1     out    register output, forced low in reset
``m0_axis_tdata``, ``m1_axis_*``   512   out    four lanes, lane *i* in bits 128 *i* +127:128 *i*
``m{0,1}_axis_tkeep``              64    out    bits 16 *i* +15:16 *i* all 1 when lane *i*
                                                holds a row, else all 0
``m{0,1}_axis_tuser``              40    out    lane *i* in bits 10 *i* +9:10 *i*
``m{0,1}_axis_tvalid``             1     out    forced low in reset
``m{0,1}_axis_tready``             1     in
``ring_in``                        520   in     ring link from the north
``ring_out``                       520   out    ring link to the south
``apb_pclk``                       1     in     APB clock, 10 ns
``apb_presetn``                    1     in     APB reset, active low
``apb_psel``, ``apb_penable``      1     in
``apb_pwrite``                     1     in
``apb_paddr``                      12    in     byte address, bits 1:0 ignored
``apb_pwdata``                     32    in
``apb_pstrb``                      4     in     byte strobes of a write
``apb_prdata``                     32    out
``apb_pready``                     1     out    forced low in APB reset
``apb_pslverr``                    1     out
``scan_en``                        1     in     scan shift enable, low in functional mode
``scan_in``                        16    in     scan chain inputs
``scan_out``                       16    out    scan chain outputs
================================== ===== ====== ==========================================

Function
--------

Each slice computes for every row a destination from its key:

* The hash is MurmurHash3 x86_32 of the 8-byte key with the seed from ``SEED`` and a
  length of 8. Block 0 is key bits 31:0 and block 1 is key bits 63:32, as on a
  little-endian machine.
* The destination is ``(hash * DEST_COUNT) >> 32``, so it lies between 0 and
  ``DEST_COUNT`` - 1. ``DEST_COUNT`` is 2 to 256.

A slice groups the rows it receives into batches of at most 256 rows, in arrival order.
A batch is closed by its 256th row, or by the end of the stream. The slice then sends the
batch on its egress lane in destination order, with destinations ascending and the rows
of one destination in arrival order. The rows of one destination form a run. Rows of
different batches never mix, and batches leave a slice in the order in which they were
closed.

TUSER of a lane carries ``{batch_end, run_start, destination[7:0]}`` in bits 9, 8 and 7:0.
``run_start`` is 1 on the first row of each run and ``batch_end`` on the last row of each
batch. A batch with one destination is one run, whose first row has ``run_start`` and
whose last row has ``batch_end``.

Ingress
-------

The two ingress ports form one stream. In every cycle the partitioner accepts a beat from
port 0, from port 1, from both or from neither. The kept rows of an accepted beat are taken
in lane order, and in a cycle that accepts both beats the rows of port 0 come before those
of port 1. Any set of kept rows is allowed, and a beat with no kept row is allowed (it may
carry ``tlast``). Bits of ``tkeep`` other than 16 *i* are ignored.

Counting every kept row accepted since the core reset in that order, the *k*-th row goes to
slice *k* mod ``NUM_SLICES``. The dealing position is not reset at the end of a stream. The
partitioner never gives a slice two rows in one cycle. With fewer than eight slices it
deals at most ``NUM_SLICES`` rows in a cycle, and a holding register of four rows keeps
the rest of a partly dealt beat, so two full beats may still be accepted in one cycle.

``tready`` of port *p* is low while the core domain is in reset, while ``CTRL.ENABLE`` or
``CTRL.PORTp_EN`` is 0, after the port's ``tlast`` beat until the stream ends, and while
the slices cannot take rows. A beat offered while ``tready`` is low waits. ``tready`` is a
register output and may be high in a cycle without ``tvalid``.

A stream is open from its first accepted beat. Port *p* is done while it is disabled
(``CTRL.ENABLE`` or ``CTRL.PORTp_EN`` is 0), or once it has delivered its ``tlast`` beat,
so a port enabled again in an open stream takes part in it. The stream ends in the first
cycle in which it is open and both ports are done. Clearing ``CTRL.ENABLE`` therefore ends
an open stream. At the end of a stream every slice receives a close, which closes its open
batch after every row that was dealt to it before. A slice without an open batch ignores
the close.

The pipeline from an ingress port to a slice has three register stages: the port register,
the dealer register and the link station in the spine. While the slices take rows, a row
accepted at clock edge *k* is in its slice's input register after edge *k* + 3, or *k* + 4
when it waits in the holding register, within the limit of four. The close of a stream
follows one cycle behind the last row dealt in that stream.

Egress
------

Lane *i* of ``m0`` carries slice *i*, and lane *i* of ``m1`` carries slice 4 + *i*. Lanes
without a slice (``NUM_SLICES`` below 8) never hold a row. Each lane carries its slice's
rows in the slice's order. The lanes of one beat are otherwise unrelated. A beat carries a
row on every lane that has one ready when the beat is formed, and the tdata and TUSER bits
of a lane without a row are undefined. ``tvalid`` is high only for a beat that carries at
least one row. There is no ``tlast`` on the egress ports.

``tvalid``, ``tdata``, ``tkeep`` and ``tuser`` hold while ``tvalid`` is high and
``tready`` is low, every bit of them, those of lanes without a row included. A row leaves
its slice's lane register, passes the lane station in the spine and the egress register,
and is on the port two cycles after it left the slice.

With continuous input, ``tready`` high and any destination count, every slice closes a
full batch every 291 cycles. The partitioner then carries ``NUM_SLICES`` x 256 / 291 rows
per cycle, which is 5.28 for six slices and 7.04 for eight. The limit of 296 cycles a
batch gives at least 5.19 and 6.92 rows per cycle. The spacing of 291 cycles and the limit
of 296 cycles a batch hold with ``tready`` high. With ``tready`` of each egress port low on
one cycle in ten, a batch may close more than 296 cycles after the one before, and the
fill spacing of at least 291 cycles does not win that back. The rate then stays above 5.19
and 6.92 rows per cycle.

Ring link
---------

``ring_out`` is ``ring_in`` delayed by exactly two ``clk`` cycles, through two register
stations without reset. Neither reset nor any register affects the ring link.

Registers
---------

Every register and counter is in the core domain. The APB port reaches them through a
request and acknowledge handshake between the clock domains, so an access takes several
``apb_pclk`` cycles, with ``apb_pready`` low until it completes. Reads have no side effect.
A write with ``apb_pstrb`` below 4'b1111 changes only the strobed bytes. Reads of the
reserved bits return 0.

======= ============== ====== ========= ===================================================
Offset  Name           Access Reset     Fields
======= ============== ====== ========= ===================================================
0x000   ``CTRL``       RW     0         bit 0 ``ENABLE``, bit 1 ``PORT0_EN``, bit 2 ``PORT1_EN``
0x004   ``SEED``       RW     0         hash seed, 32 bits
0x008   ``DEST_COUNT`` RW     256       bits 8:0, destination count, 2 to 256
0x00C   ``STATUS``     RO     see field bit 0 ``IDLE``, bits 11:8 ``NUM_SLICES``
0x010   ``IN_ROWS0``   RO     0         kept rows accepted on ``s0``
0x014   ``IN_ROWS1``   RO     0         kept rows accepted on ``s1``
0x018   ``OUT_ROWS0``  RO     0         rows sent on ``m0``
0x01C   ``OUT_ROWS1``  RO     0         rows sent on ``m1``
0x020   ``BATCHES0``   RO     0         batches whose last row has left slice 0, then one
                                        word a slice
======= ============== ====== ========= ===================================================

``BATCHES`` *i* lies at 0x020 + 4 *i* for *i* below ``NUM_SLICES``. The counters are 32
bits wide and wrap. ``OUT_ROWS`` counts rows on the port, and ``BATCHES`` counts a batch
when its last row leaves the slice, up to four rows ahead of the port. ``STATUS.IDLE`` is
1 when no stream is open, no row or close is held anywhere in the partitioner, and no slice
holds an open batch or a batch still to send. It is 1 after a core reset.

An access completes with ``apb_pslverr`` high, and changes nothing, when:

* its address is not in the table (a read returns 0)
* it writes a read-only register
* it writes ``SEED`` or ``DEST_COUNT`` while ``CTRL.ENABLE`` is 1 or ``STATUS.IDLE`` is 0
* it writes ``DEST_COUNT`` with a 32-bit value, after the byte strobes, outside 2 to 256

A write to ``CTRL`` is taken at any time. To change the seed or the destination count,
software clears ``CTRL.ENABLE``, which ends the stream, waits for ``STATUS.IDLE``, and then
writes them.

Resets
------

Both resets are asserted asynchronously and released synchronously to their own clock.
Each must be held low for at least four cycles of its own clock, with that clock running.
This covers the two-stage synchronizer and the reset pipeline to the slices, whose
registers all reset on one edge. ``clk`` must also run during an APB reset, because the
core side of the register handshake takes that reset through a synchronizer on ``clk``.

When ``rst_n`` is asserted, ``s0_axis_tready``, ``s1_axis_tready``, ``m0_axis_tvalid``
and ``m1_axis_tvalid`` go low at once, in the same cycle. Every row and close in the
partitioner is dropped, including a batch partly sent. The registers and counters take
their reset values, so the partitioner is disabled afterwards. The contents of the SRAMs
are kept but never read as data of a later batch. The top logic and all slices leave
reset on the same clock edge, a few cycles after ``rst_n`` rises. The ring link runs on.

When ``apb_presetn`` is asserted, ``apb_pready`` goes low at once. The registers, the
counters and the traffic are unaffected.

A reset of one domain alone has these outcomes for an APB access:

* An access started while the core domain is in reset waits with ``apb_pready`` low until
  the core domain leaves reset. It is then performed on the reset state and completes as
  usual.
* An access in progress when ``rst_n`` is asserted is performed once. When the core domain
  had performed it before the reset, it completes with that result, and a write to
  ``CTRL``, ``SEED`` or ``DEST_COUNT`` is then lost in the reset. Otherwise it waits and is
  performed on the reset state after the reset. Which of the two happens is free.
* An access in progress when ``apb_presetn`` is asserted does not complete. A write may or
  may not take effect. The next access after the APB reset is performed normally.

Scan
----

``scan_en`` is 0 in functional mode. In scan shift, ``clk`` and ``apb_pclk`` run at 10 ns,
``scan_en`` is 1 and both resets are held high, so that the reset synchronizers, which
are outside the chains, stay inactive. The north row of slices holds slices 0 to
ceil(``NUM_SLICES``/2) - 1 (0 to 2 for six slices), and the south row holds the rest. The
top joins the four chains of each slice in series through each row. ``scan_in`` *c*
enters chain *c* of the first slice of the north row and ``scan_out`` *c* leaves chain *c*
of its last slice, for *c* from 0 to 3, and chains 4 to 7 pass the south row likewise.
Chains 8 to 15 hold the top's own flip-flops, with those clocked by ``apb_pclk`` on chains
of their own. Until scan insertion the top's own chains are not stitched and their
outputs are 0.

Order of requests
-----------------

Wherever requests meet on one address or resource, the outcome is fixed as follows, or
the order is free as stated.

=================================================== ==========================================
Case                                                Outcome
=================================================== ==========================================
Rows with the same destination in consecutive       each is counted, and they leave in arrival
cycles                                              order within their run
Rows whose destinations share a histogram word      each counter counts its own rows exactly
Rows within one run                                 arrival order
``tlast`` of both ports, in one cycle or apart      the stream ends when the second is accepted
A close while rows are in flight on a link          the close follows every row dealt before it
``CTRL`` written while rows move                    taken at once
``SEED`` or ``DEST_COUNT`` written while busy        refused with ``apb_pslverr``
APB access while the core domain is in reset        waits, then is performed after the reset
Counter read in the cycle of its increment          the value before or after, order free
``CTRL.ENABLE`` cleared in the cycle of a beat      the beat belongs to the stream that ends
A close right after a batch closed by its 256th row ignored, no empty batch is sent
=================================================== ==========================================

Slice interface
---------------

The slice is hardened once and placed ``NUM_SLICES`` times. Every output is a register
output next to its pin, and every input is captured in a register next to its pin, except
``out_ready``, which drives the enables of the lane registers directly.

=================== ===== === ==============================================================
Port                Width Dir Description
=================== ===== === ==============================================================
``clk``             1     in  core clock
``rst_n``           1     in  reset, active low, asserted asynchronously and released
                              synchronously, from the top's reset pipeline
``in_valid``        1     in  a row or a close is offered
``in_ready``        1     out register output
``in_close``        1     in  the transfer closes the open batch and carries no row
``in_row``          128   in  the row
``out_valid``       1     out a row is offered
``out_ready``       1     in  the row is taken in a cycle with ``out_valid`` and ``out_ready``
``out_row``         128   out
``out_dest``        8     out destination of the row
``out_run_start``   1     out first row of a run
``out_batch_end``   1     out last row of a batch
``cfg_seed``        32    in  hash seed, changed only while ``stat_idle`` is 1
``cfg_dest_count``  9     in  destination count, changed only while ``stat_idle`` is 1
``cfg_enable``      1     in  0 lets the slice stop the clocks of its hash lanes while idle
``stat_batch_done`` 1     out one-cycle pulse in the cycle after a batch's last row is taken
``stat_idle``       1     out no open batch, and no row or close held or in work
``scan_en``         1     in  scan shift enable
``scan_in``         4     in  scan chain inputs
``scan_out``        4     out scan chain outputs, 0 until scan insertion
=================== ===== === ==============================================================

A transfer on the link takes place in a cycle with ``in_valid`` and ``in_ready`` high.
Because ``in_ready`` is a register output, the slice takes every transfer offered while it
is high. ``cfg_enable`` never changes what the slice does with transfers.

With rows offered in every cycle and ``out_ready`` high, a slice takes 256 rows in 256
cycles and then holds ``in_ready`` low until 291 cycles after the batch's first row, so
that full batches close every 291 cycles. For a one-row batch whose row is in the slice's
input register *d* cycles before the close, the first cycle with ``out_valid`` high comes
max(84 - *d*, 75) cycles after the edge at which the close enters the input register. That
is 83 cycles when the close follows the row at once (*d* = 1), one fewer for each further
cycle, and 75 from *d* = 9 on, as the count tail of at most 10 cycles implies. At the top
ports, such a batch is on the egress port 90 edges after the edge that accepts the
stream's ``tlast`` when its row comes with the ``tlast``, and 82 edges after it when its
row was accepted 8 or more cycles before.
