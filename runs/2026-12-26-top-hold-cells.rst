Top hold delay cells at the ingress pins
========================================

Runs: ``make top-grt`` of commit ae6534a in a worktree, with ``TOP_SLICE_ODB`` naming the
routed slice of the clean build of commit 4956e37, so that the top was built on the same
slice as that build. Before are the tree and global-route stages of that clean build
(runs record Clean build of commit 4956e37). The layouts were read with
``openroad`` sessions on ``4_cts.odb`` of both builds. The top was not routed in this run.

Cause
-----

The detailed route of the clean build kept 72 violations after ten passes and was killed
by the kernel at 48.9 GB in its first guide-tile pass. Its pass-5 report held 179 of its
221 violations within 20 um of the west edge, at y = 80 to 100 um and 180 to 200 um, in
front of the two ingress ports' pins::

  violation type: Short
        srcs: net:_08611_ net:port_hold_wire43247
        bbox = (4.9270, 194.2380) - (4.9550, 194.2560) on Layer M2

The first 5 um of the die held cells at 87 to 96% of the row area over 150 um of the edge,
about 400 cells in each 5 x 10 um bin, of which 219 were BUFx2 hold buffers in the bin at
y = 90 um. The rest of the 32 um strip was below 50%.

Each of those buffers delays an input port into its first register. The input budgets
count from a reference register's clock, which the early derate shortens by 5%, and the
capture register's clock is lengthened by 5% with no common-path credit between them. On
a top whose registers see ``clk`` about 800 ps after the port at SS, that costs about
80 ps at SS and 73 ps at FF on every input bit::

  Startpoint: s1_axis_tdata[262] (input port clocked by clk)
  Endpoint: u_ingress.g_port[1].g_row[2].row_register[6]$_DFF_P_
   656.2  656.2   clock network delay (propagated)
    20.5  677.6 v input20131/Y (BUFx2_ASAP7_75t_L)
   747.2  747.2   clock network delay (propagated)
     5.0  760.2   library hold time
          -82.6   slack (VIOLATED)

The flow's repair and the global-route stage's own rounds built that delay from BUFx2
(13 ps at FF), 4,166 buffers at the tree stage and 7,619 more at global route, and the
legalizer set them beside the pins.

Fix
---

The input ports' hold delay is built from HB4xp67, which gives 34 to 55 ps at FF against
the BUFx2's 13 ps, in 1.4 times the width. The platform bars every xp cell from the
flow's synthesis and repair, so the cells go in by name with ``insert_buffer``, in the
rounds that the global-route stage already used. The tree stage now runs those rounds on
the input ports to a margin of 10 ps before the flow's hold repair, and the global-route
stage uses them for its input and ring groups. The paths from the slices and the general
hold repair keep BUFx2, since their shortfalls are smaller.

The detailed router now runs on 10 threads instead of 14. In the clean build its memory
stood at 21 GB through the optimization passes and rose from 30 to 44 GB in the first
20% of the guide-tile pass, so the workers of that pass, not the database, filled the
machine.

Results
-------

From the tree stage and the global-route stage::

  top_hold: cts_port_hold round 0, 1157 of 10876 endpoints short, 61 held back by setup, 2663 buffers of HB4xp67_ASAP7_75t_R
  [INFO RSZ-0032] Inserted 333 hold buffers.
  top_hold: port_hold round 0, 32 of 10356 endpoints short, 3 held back by setup, 29 buffers of HB4xp67_ASAP7_75t_R
  top_hold: ring_hold round 0, 514 of 520 endpoints short, 55 held back by setup, 925 buffers of HB4xp67_ASAP7_75t_R
  top_hold: slice_hold round 0, 1533 of 1714 endpoints short, 0 held back by setup, 3781 buffers of BUFx2_ASAP7_75t_R

======================================== ================ ================
Top, clean build slice                   Before (4956e37) After (ae6534a)
======================================== ================ ================
hold cells at the tree stage             4,166            2,997
of them HB4xp67                          0                2,664
tree stage setup WNS                     -25.4 ps         -15.3 ps
tree stage hold WNS                      -0.3 ps          -2.7 ps
hold cells at global route, all          13,071           8,967
input ports, at global route             1,218            29
ring inputs, at global route             3,611            925
paths from the slices, at global route   2,790            3,783
global route setup WNS / TNS             -11.1 / -26.4 ps -105.1 / -10,351 ps
global route hold WNS                    +3.1 ps          +6.5 ps
global route overflow                    0                0
cells in the densest 5 x 10 um bin at    421              266
the west edge, tree stage
row area used there, tree stage          96%              68%
======================================== ================ ================

The setup miss at global route is in the dealer: ``u_dealer.pending[10]`` to
``u_dealer.g_slot_register[1].slot_register[39]``, -105.1 ps, with the launch clock at
797.8 ps and the capture clock at 690.9 ps (46.1 ps of common-path credit), and its last
two stages, an AO221x2 driving 17.9 fF of wire and the buffer after it, take 152 ps. The clean build's top read -11.1 ps there at
global route, and the record of commit 7963dc0 had the dealer's slot registers 3 to 5
missing by up to 65.2 ps after routing. The top's placement does not repeat from the same
inputs, and this run also had the column reset stages fixed under the slices and the
pins moved clear of the straps, so the difference is not traced to the hold cells. The
slot registers' early clock is the cause to work on.

Not run: the detailed route of this top. The route of the change runs in the release
candidate's clean build.
