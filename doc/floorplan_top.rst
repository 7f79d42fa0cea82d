Top floorplan
=============

The top holds the four placed slices in one row under the north edge and
the rule table at the east end. Lane data enters through the north edge
straight into the slices. Each slice's link to the top leaves the middle of
its south edge into a landing register under it, and the long hops run east
along the area under the slices to the top pipeline. The pipeline, the two
count register files and the four result banks share the south-east region
beside the rule table, and results leave through the south edge there.
Clocks, resets, the ring and the scan ports enter on the west edge.

The flow after synthesis has the same stages as the slice's, with one
more for the landing registers. The floorplan, the macros, the pins, the
power grid, the landing regions and the chain order have scripts of their
own:

============================  =============================================
stage                         script
============================  =============================================
slice views                   ``flow/mrg_slice/views.tcl``
floorplan and tie cells       ``flow/mrg_top/floorplan.tcl``
slices, SRAMs, keep-outs,     ``flow/mrg_top/macros.tcl``
taps
pins                          ``flow/mrg_top/pins.tcl``
power grid                    ``flow/mrg_top/pdn.tcl``
scan flop swap                ``flow/common/scan_swap.tcl``
landing register regions      ``flow/mrg_top/regions.tcl``
global placement              ``flow/common/global_place.tcl``
scan stitching by location    ``flow/mrg_top/scan_stitch.tcl``
port buffers, repair, legal   ``flow/common/place.tcl``
placement
============================  =============================================

``make views-slice`` writes the slice views and ``make place-top`` runs the
stages in order. The pins come after the macros here, because every lane
pin is placed above the slice pin that it feeds.

Slice views
-----------

The top sees each slice through the hand-off views of the routed slice
(``build/mrg_slice/final.odb`` with its extracted parasitics), written with
``write_abstract_lef`` and ``write_timing_model`` by
``flow/mrg_slice/views.tcl``. The Liberty views (slow, fast and typical) are
written one corner to a session, because with several corners loaded the
fast view takes the slow clock-to-output. They are written from a copy of
the slice SDC without its ``set_driving_cell``, which ``write_timing_model``
would otherwise count into every arc. ``write_timing_model`` leaves the
derates out, so each view then gets the early and late derate split over
the slice's own tree and paths (``flow/mrg_top/top.mk``): every port is
timed with the derates through the view and through the routed slice, and
each arc is raised by the difference. Every stage of the top and its
sign-off read the split views.

Each view gives the slice's clock pins their clock tree path (the slice's own
insertion delay). The top's tree builder balances the slice pins against the
top's registers with it. A top with an ideal clock leaves that path out of
the slice's arcs, so before the tree the slices' registers are clocked at the
ideal latency of their clock pin, 560 ps like the top's own registers.

Outline
-------

The outline follows from the slice and the rule table, not from the top's
own cells:

* The slice die is 128.52 x 64.26 um. Its pins sit on M5 tracks counted
  from its own origin, so a slice keeps them on the top's tracks only when
  its x is a multiple of 48 nm. It must also start on a site (54 nm). The
  smallest step on both is 0.432 um.
* The slice pitch is 320 steps (138.24 um), which leaves 9.72 um channels,
  within the 10 um allowed. The row of slices is 3 x 138.24 + 128.52 =
  543.24 um wide.
* The rule table (20.33 x 166.6 um) stands a further 9.72 um east of
  ``u_slice3``, on a site, with its east edge within 30 nm of the core's.
* The side margins are 1.296 um (24 sites, 27 M5 pitches), so ``u_slice0``
  is flush with the core's west edge.
* The core is 630 rows high (170.1 um), enough for the rule table and its
  halo. The top and bottom margins are 2.16 um, a multiple of the 48 nm M4
  pitch, so the SRAMs' M4 pins are on tracks when they sit on the core's
  south edge.
* Each slice's north edge is 4.32 um below the core's. After the 1.08 um
  halo that band keeps 12 rows for the lane port buffers, directly between
  the top's lane pins and the slice's.

==============  ========================  =============================
item            size                      note
==============  ========================  =============================
core            573.318 x 170.1 um        10,617 sites, 630 rows
die             575.91 x 174.42 um        100,450 um²
slice row       x 1.296 to 544.536 um     y 103.68 to 167.94 um
rule table      x 554.256 to 574.586 um   y 2.16 to 168.76 um
==============  ========================  =============================

The top's own cells take a small part of the core. The outline is set by the
slices and the rule table, and the area under the slices carries the link
hops, the landing registers and the clock trunk.

Macros
------

Every macro is found by a query for its master and placed in name order,
at an exact location on the site grid, and fixed.

==========================  ============================  ======  ============
instances                   lower-left corner (um)        orient  pins face
==========================  ============================  ======  ============
``u_slice0`` to ``3``       x 1.296 + 138.24 k, y 103.68  R0      north, south
rule table                  554.256, 2.16                 R0      west
count register files 0, 1   520.884, 2.16 and 41.04       MY      east
result banks 0, 2           405.972 and 463.428, 2.16     MY      east
result banks 1, 3           434.7 and 492.156, 2.16       R0      west
==========================  ============================  ======  ============

* The count register files stand in a column 25 um west of the rule table,
  mirrored, so that both their pins and the rule table's face a channel
  that holds the rule check and the count read-modify-write logic.
* The result banks stand along the south edge in two pairs. The banks of a
  pair face each other across 12 um, and the pairs are 12 um apart. The
  output buffer and the result port sit between the pairs.
* Each SRAM stands on a multiple of 2.16 um in y, which is on both the row
  grid and the M4 pitch.

Rows are cut 2.16 um beside every macro and 1.08 um above and below it, as
in the slice. Taps are placed every 25 um.

Pins
----

All signal pins are 0.24 um long at the die edge.

=====================================  ======  =====  ================================
ports                                  edge    layer  place
=====================================  ======  =====  ================================
``lane_valid``, ``lane_event``,        north   M5     straight above the slice pin on
``lane_credit``                                       the same net
``result_ready``, ``result_valid``,    south   M5     centred between the two pairs of
``result_event``                                      result banks, 0.144 um apart
``ring_in``, ``ring_out``,             west    M4     0.24 um apart, centred halfway
``ring_rst_n``, ``ring_clk``,                         up the area under the slices,
``scan_in``, ``scan_en``, ``clk``,                    with ``clk`` in the middle
``rst_n``, ``scan_out``
=====================================  ======  =====  ================================

The lane pins follow the slice pins, so the lanes come out in the matcher
array's order, lane 0 at the west, and every slice sees the same short wire
at its lane pins.

Landing registers
-----------------

The slice's ``out_`` budgets count on one buffer and a short wire between
its pins and the top's landing register. Left free in a first run, the
placer pulled the landing registers toward the merge, that of ``u_slice0``
by about 120 um and that of ``u_slice3`` by about 50 um. Each slice's
landing register, its clock gate and its credit register (66 cells) are
therefore kept in a region of their own, placed after the scan swap:

* 6.48 um deep, directly under the slice's 1.08 um halo
* 3 um wider than the slice's ``out_`` pins on each side (21.6 um)

The regions are not exclusive, so other cells can share them.

Power grid
----------

=========  ========  ========  ==========================================
layer      width     pitch     use
=========  ========  ========  ==========================================
M1, M2     18 nm     0.54 um   rails along the rows
M5         0.12 um   5.4 um    vertical straps, 2.16 um over the SRAMs
M6         0.288 um  5.4 um    horizontal straps
M7         0.544 um  10.8 um   vertical straps, 5.4 um over the slices,
                               the register files and the result banks
M8         1.6 um    5.4 um    horizontal mesh
M9         1.6 um    10.8 um   vertical mesh, the top's supply pins
=========  ========  ========  ==========================================

The slices draw most of the current. Sign-off gives each slice its own
signed-off power of 29.2 mW (42 mA a rail), against 10.5 mW for the rule
table, 8.9 mW for each count register file and 7.5 mW for each result
bank, and 10.6 mW for all the top's own cells. The top's share of the
drop is 1.5% of 0.7 V, about 10.5 mV a rail. Sign-off feeds each rail
over all its M9 pins and puts a macro's current at the middle of each of
its supply pin shapes, which for a slice is the centre line of its
eleven M6 straps.

A first grid with M8 at 21.6 um, M9 at 43.2 um and M7 at 10.8 um over the
slices dropped 31.6 mV (4.5%) at ``u_slice1``. About 16 mV of it built up
along M8 between the M9 straps, 12 mV along the slice's M6 straps to the
nearest M7 strap and 4 mV along M7, and the vias took under 1 mV. The
count register files came next at 20 mV, fed through the single M5 strap
that crossed each of them, its two-cut V4 and V5 vias and the M6 straps
beyond. The present grid is sized against these paths:

* M9 at 10.8 um and M8 at 5.4 um carry no signals.
* Over each slice, a macro grid adds M7 straps at 5.4 um, and its middle
  pair flanks the slice's centre line 0.272 um to either side.
* The SRAMs get M5 straps at 2.16 um, so every M4 rail has several V4
  and V5 joins, and the register files and result banks get M7 straps at
  5.4 um.

OpenROAD's drop analysis of this grid, with the currents and the M9 feeds
that sign-off uses, reads 0.83% on VDD and 0.88% on VSS, against 4.51% for
the first grid in the same analysis and 4.52% in sign-off (run t6). In
the routed run t8, sign-off's own drop check reads 0.82%, against the top's
1.5% share, and global routing put no signal on M7.

The M1 to M6 straps stop at the slices, whose abstracts block those
layers. The core's M7 straps also stop at each slice's halo, and above the
slices they are only short stubs. The M8 pair (1.0 um apart) is placed so
that both nets have a strap in that band, because pdngen stops otherwise
(PDN-0179). The V6 and V8 cuts are given a pitch of 0.078 um and
0.114 um, because pdngen's default arrays break the kit's via spacing
there. M8 and M9 have no resistance in the platform, so any drop analysis
of this grid needs a ``set_layer_rc`` for both first.

Signals route on M2 to M7. The denser M7 lies only over the slices and
the smaller SRAMs, and the area under the slices keeps the core's M7
pitch of 10.8 um.

The routed top goes through the same ECO stage as the slice, with a 20%
slew margin for its design repair, and then through a hold pass of its own
(``flow/common/hold_eco.tcl``). The ECO judges its repairs with the
coupling extracted before them, and routing its changes alters the
coupling of the nets beside them: in t12 an untouched receiver path lost
9.7 ps of hold that way and failed sign-off at FF (the top run record). The
hold pass reads the ECO's routed and extracted result, repairs hold alone
to the 5 ps margin, routes its changes and extracts again. It runs no design
repair, which stops with RSZ-0074 on a database that an incremental route
has already changed. The routing of its own changes can uncover a few more
endpoints in the same way (t13), so the stage (``14_hold``) repeats the pass,
each time in a session of its own on the result of the one before, until
no endpoint is under a clean margin of 2 ps at either corner on a pass's
extracted result (a pass that finds none on its input writes it unchanged
and routes nothing). After six passes without that the stage fails, and so
does a pass that finds endpoints under the clean margin and changes
nothing. The clean margin is below the repair's 5 ps because the routing of
each pass's own buffers takes 1 to 2.5 ps back from the endpoints that it
repaired: judged against 5 ps, t14's passes crept up by about 1 ps each and
took five passes (+2.46 to +5.05 ps at FF). Nothing is routed after the
last pass, and 2 ps covers the 1.5 ps by which the flow and sign-off can
differ at FF (below). The slice's only hold pass is in shift mode (the
slice floorplan notes, Routing): its ECO leaves functional hold at +2.3 ps
at FF with nothing uncovered (s17).

The flow times both corners in one session, and sign-off one corner at a
time. The SDC's port budgets count from the register nearest the mean
clock arrival, which the flow then picks once for both corners and
sign-off picks at each corner. On t13 the two picks were 1.5 ps apart at
FF, so the path from ``scan_in[11]`` into ``g_link[0]``'s
``hop_event[14]`` read +5.2 ps of hold in the hold pass and +3.7 ps in
sign-off, with every delay on the path equal to 0.05 ps. The hold pass's
2 ps clean margin and the 20 ps setup margin cover that error at the ports.

Scan
----

Chains 0 to 8 of the top are the slices' chains in series, as the netlist
connects them. The top's own chains are stitched after global placement by
``flow/mrg_top/scan_stitch.tcl``, which differs from the slice's stitcher in
the order only:

* The ``clk`` flops are split by y into four bands of equal count, one for
  each of chains 9 to 12, and the ``ring_clk`` flops form chain 13.
* Each chain runs east through the lower half of its band and back west
  through the upper half, in columns of 5.4 um, so both of its ends lie at
  the west end of its band, toward the scan ports on the west edge. With
  strips by x, as in the slice, the eastmost chain ended in the rule check
  logic at the east end, and ``scan_out[12]`` missed its 400 ps budget by
  99 ps after repair. With bands, the farthest chain end lies 367 um from
  the west edge, and the ports of chains 9 to 13 meet their budgets.
* Clock domains, synchronizer pairs and the end of each chain are handled
  as in the slice.

The order of every chain is written to ``build/mrg_top/scan_chains.txt``.

Chains 0 to 8 leave ``u_slice3`` at the middle of its south edge, about
480 um from their ``scan_out`` ports on the west edge. The slice's view
gives those outputs about 625 ps after the slice's clock pin at SS, which
leaves about 70 ps for the wire against the 400 ps port budget of the
functional mode. After placement they miss it by 238 to 330 ps, and the
repair of every other path stops short while they fail. These ports carry
no function in that mode, so their budget there is a question for the
constraints, not for the layout.

Ending those chains at the west edge was weighed and not taken. The order of
the slices in each chain is in the frozen RTL and the plan (chain ``k`` of
``u_slice0``, then of ``u_slice1`` to ``u_slice3``, with ``u_slice0`` at the
west), so the end can move west only by reversing that order, an RTL change
after the freeze, or by reversing the row of slices against the lane order
of the north pins, which would cross every lane's wire over the top. An
added register near the west edge is an RTL change as well and lengthens
every chain. Repeaters alone do not close it: with about 70 ps left for
480 um of wire, the placement repair, which buffers long wires, left these
ports 238 to 330 ps short (above). What it would gain is 350 ps of functional-mode budget on ports that
the tester reads only in shift mode, where they meet their 4000 ps, so the
functional budget stays at 50 ps (``doc/constraints.rst``, Top constraints).

Placement
---------

Global placement is timing and routability driven at a target density of
0.6. Port buffers, electrical repair, legal placement and the two setup
repairs follow as in the slice.

Clock tree
----------

The stock tree builder starts the tree at the west ``clk`` pin. The slice
clock pins are sinks whose timing views give the slices' own tree path
(199 to 261 ps at SS), and the builder pads the top's branches with delay
buffers to meet it. It balances the branches behind the top's 46 clock
gates only coarsely, though. In run t6 the top's registers were clocked 494
to 671 ps after the pin (flat, SS, derated), with the link receivers last,
while the slices' registers were clocked 499 to 580 ps after it.

After the tree is built, ``flow/mrg_top/clock_balance.tcl`` takes delay
buffers out of the branches that end late:

* Every sink's arrival is read at SS with the clock wires estimated on M5.
* The tree is walked from the root. A delay buffer is removed, and its
  loads moved to its input net, where a sink below it ends after its window
  and no sink below it would move before its window.
* The window is 560 to 625 ps for the top's registers and memories and 330
  to 355 ps for the slice clock pins, whose registers come a tree path
  later. Three rounds at most, each timed again.

The windows are placement estimates. The routed tree of run t6 read 10 to
21% earlier than its estimate after the tree, least in the delay-buffer
chains and most in the long trunk to the slices, so the windows place the
estimate where the routed tree lands inside the slices' range.

The memories' clock pins are taken off before the tree is built. Each then
gets a buffer of its own, driven from the net above the register leaf that
has a pin nearest to it, halfway between that leaf's buffer and the pin.
The rule table's pin is 87 um from the nearest register.

In run t7 the balance took out 16 of the tree's delay buffers. Timed flat
with both levels' extracted parasitics (SS, derated), every register and
memory of the design is clocked 480.8 to 570.4 ps after the top's pin:

==========  =====================  =====================
level       t6, ps                 t7, ps
==========  =====================  =====================
top         494.4 to 671.0         480.8 to 565.4
u_slice0    502.6 to 559.1         499.5 to 556.0
u_slice1    523.6 to 580.2         494.9 to 551.5
u_slice2    513.9 to 570.5         494.9 to 551.5
u_slice3    498.8 to 555.3         513.8 to 570.4
all         insertion 671.0,       insertion 570.4,
            skew 176.7             skew 89.5
==========  =====================  =====================

The earliest sink is a result bank's clock pin and the latest a register
file's read clock in ``u_slice3``.

The ring clock gets a balance of its own in the same stage. The
requirements bound ``ring_clk`` as they bound ``clk``, from its top pin to
every register, and on t13 it failed that bound: timed flat at SS its
registers were clocked 300.4 to 420.3 ps after the pin, a skew of 120.0 ps.
The builder had hung each pair of neighbouring slice ring pins on one
buffer beside the nearer pin, 130 to 145 um from the other, and taken the
eastern pair's branch 70 um south and back through a repeater, so the four
slice pins came 160 ps apart. It then padded the register branch with two
delay buffers to meet the latest pin, and the leaf repair drove the far
half of the ``ring_out`` registers' leaf from the leaf buffer's input net,
which made ``ring_out[0]`` 60 ps later than the other ring registers.

* Right after the tree is built, each chain of buffers from the branch point
  to a pair of slice ring pins is laid out on a straight line, with the leaf
  buffer at the middle of its two pins, and its repeaters are removed.
* After the ``clk`` balance, a leaf split on ``ring_clk`` joins the net one
  level up where that net's driver is nearer, and the delay buffers are
  trimmed as for ``clk``, to 370 to 430 ps for the top's ring registers and
  310 to 370 ps for the slice ring pins.

On t13's placement this adds no cell and removes two (a BUFx16f repeater
and a delay buffer), and leaves ``clk`` and the stage's timing unchanged.
In the stage's estimates the ring registers then span 376.5 to 419.7 ps
(skew 43.2 ps, 138.7 ps before). The windows are fixed numbers that suit
this placement.
