Slice floorplan
===============

The slice is a 2:1 rectangle. Lane data enters along the north edge and
flows south through the skid buffers, the merge tree and the duplicate
filter to the queue, whose two register files sit in the south corners. The
link to the top, the ring, the clocks, the resets and the scan ports leave
from the middle of the south edge, above the top's landing registers.

The flow after synthesis is our own, one OpenROAD script for each stage,
and each stage saves its database:

============================  =============================================
stage                         script
============================  =============================================
floorplan and tie cells       ``flow/mrg_slice/floorplan.tcl``
pins                          ``flow/mrg_slice/pins.tcl``
register files, keep-outs,    ``flow/mrg_slice/macros.tcl``
taps
power grid                    ``flow/mrg_slice/pdn.tcl``
scan flop swap                ``flow/common/scan_swap.tcl``
lane bands                    ``flow/mrg_slice/regions.tcl``
global placement              ``flow/common/global_place.tcl``
scan stitching by location    ``flow/common/scan_stitch.tcl``
port buffers, repair, legal   ``flow/common/place.tcl``
placement
clock tree and repair         ``flow/common/clock_tree.tcl``
global route and repair       ``flow/common/global_route.tcl``
detailed route                ``flow/common/detail_route.tcl``
fill, netlist, extraction     ``flow/common/finish.tcl``
hand-off timing views         ``flow/mrg_slice/views.tcl``
============================  =============================================

``make place-slice`` runs them in order. A stage runs again when the hash of
its scripts, settings or earlier stages changes, so an edit restarts the flow
at the stage that it touches.

Outline
-------

The core is sized from the first synthesis with ``DUP_DEPTH`` = 4, so that
the synthesized cells and both register files fill 54% of it. Scan,
buffering and the clock tree come on top of that.

=========================================  ================
item                                       value
=========================================  ================
synthesized cells                          26,730
their area                                 3,534 um²
tie cells added at the floorplan           6 um²
register files, 2 x 8.36 x 33.6 um         562 um²
core for 54%                               7,596 um²
=========================================  ================

We want the die, not only the core, at 2:1. The margins are 1.08 um at the
sides (20 sites) and 2.16 um at the top and bottom (8 rows). 2.16 um is also
a multiple of the 48 nm M4 pitch, so the register files' M4 pins sit on
tracks while the files are flush with the core. With a core of W x H, a 2:1
die needs W = 2H + 6.48 um, and W x H = 7,596 um² then gives H = 60.0 um.
Rounded to whole rows and sites:

==============  ======================  =========================
item            size                    note
==============  ======================  =========================
core            126.36 x 59.94 um       222 rows of 2,340 sites
die             128.52 x 64.26 um       2.00:1
utilization     54.2%                   at the floorplan
==============  ======================  =========================

If ``DUP_DEPTH`` or the RTL moves the cell area by more than a few percent,
the two core sizes at the top of the floorplan script are derived again in
the same way. The floorplan check fails once the starting utilization leaves
50% to 58%.

Pins
----

All signal pins are on M5, on its tracks, and 0.24 um long at the die edge.

* The north edge is cut into eight bands of an eighth of the core width
  (15.8 um), lane 0 at the west. Each band holds its lane's 66 pins in the
  order ``lane_valid``, ``lane_event`` bits 0 to 63, ``lane_credit``, spread
  evenly (about 0.24 um apart).
* The other 109 pins sit at a pitch of 0.24 um in the middle of the south
  edge, from west to east: ``ring_in``, ``ring_out``, ``ring_rst_n``,
  ``ring_clk``, ``scan_in``, ``scan_en``, ``clk``, ``rst_n``, ``scan_out``,
  ``out_credit``, ``out_valid``, ``out_event``. ``clk`` is at the centre of
  the edge.

Register files
--------------

The two ``fakeregfile_128x64`` banks of the queue are placed by a query for
block masters. Bank 0 goes to the south-west corner and bank 1 to the
south-east corner, both flush with the core's edges. Their pins are on the
west side of the abstract, so bank 0 is mirrored (MY) and both banks face
the middle.

Rows are cut 2.16 um beside each bank and 1.08 um above it. That keeps the
pin side free for the hold buffers that the register file inputs need.

Taps are placed every 25 um, under the kit's 30 um limit.

Power grid
----------

=========  ===========  ==========  =================================
layer      width        pitch       use
=========  ===========  ==========  =================================
M1, M2     18 nm        0.54 um     rails along the rows
M5         0.12 um      5.4 um      vertical straps
M6         0.288 um     5.4 um      horizontal straps, the slice's
                                    supply pins
=========  ===========  ==========  =================================

The register files' supply rails are on M4 and meet the M5 straps that cross
them. The top joins the slice's M6 straps from M7 in a macro grid.

Signals route on M2 to M6, clocks included. Nothing of the slice is drawn
above M6.

Scan
----

Every ``DFFHQN`` flop of the netlist is swapped for the ``SDFH`` of the same
drive and flavour before placement. The two have the same function with
``SE`` low. ``SE`` goes to ``scan_en`` and ``SI`` stays open until the chains
are stitched after global placement.

* The ``clk`` flops are split by x into eight strips of equal count, one for
  each of chains 0 to 7. Each chain runs north through the west half of its
  strip and back south through the east half, in bands of four rows, so both
  of its ends lie near the south edge.
* The ``ring_clk`` flops form chain 8 in the same way.
* A flop's clock is traced back through clock gates, buffers and inverters to
  ``clk`` or ``ring_clk``, so no chain crosses a clock domain.
* A synchronizer's first stage is always followed in its chain by its own
  second stage. No chain ends on a first stage, and a first stage feeds
  nothing but its second stage.
* Each link runs from ``QN`` to the next ``SI``, so every stage of a chain
  inverts. The netlist drives ``scan_out`` through a buffer from a tie cell,
  and that buffer takes the end of the chain.

The order of every chain is written to ``build/mrg_slice/scan_chains.txt``.

Once the chains are stitched, ``scan_en`` gets a buffered tree of its own,
built from the placement as at the top: leaves of at most 40 ``SE`` pins
within 40 um, each on a BUFx12 (RVT), and a trunk of at most 8 branches a
buffer and 80 um a branch. The tree is marked dont_touch, so no later
repair rebuffers the enable. In s17 it has 122 leaves and 23 trunk
buffers, and its worst slew is 102.7 ps at SS on the placement estimate.

Lane bands
----------

Each lane's receiver (``g_lane[n].u_lane_rx``: skid entries, parity check,
progress key) is held in the band under its own pins, a region as wide as
the lane's pin band and as deep as the receiver's cells need at a density of
0.6 (58 to 60 rows, about 16 um). The regions are not exclusive, so merge
leaves and buffers may share them.

Without them the placer mirrored the lanes. Lane 0's receiver sat at x =
113 um under lane 7's pins, and every lane event crossed the slice in its
arrival cycle on the way to the parity check (run s6). With the bands the
lane paths are short and the placed slice met timing (run s7).

Placement
---------

Global placement is timing and routability driven at a target density of
0.68. After stitching, every port gets a buffer, electrical repair runs, and
the cells are legalized. Setup repair runs twice: the first pass may swap
cells to SLVT, power recovery then moves every cell with slack back to a
slower flavour, and the second pass may only size and buffer. That keeps
SLVT under 28% of the cells. Buffer removal and power recovery can leave long
nets too slow again, so a last electrical repair runs before the final
legalization.

Clock tree
----------

The root clock gate is moved to the row above the ``clk`` pin before the tree
is built, so the gated tree (merge tree, duplicate filter, queue) and the
ungated branch part at the pin. The ungated branch carries the leaf gates of
the skid entries, the progress keys, the link sender and the registers, and
the free-running flops beside them. The stock tree builder then builds a tree
below the pin and below every gate, with SLVT buffers (BUFx4 to BUFx12) and
clock wires estimated on M5. It balances the gates' branches against each
other with delay buffers.

Those delay buffers come as chains of the root buffer, BUFx12, and switch
every cycle whether the registers below them are gated or not: on s19 the
nineteen of a slice drew 0.20 of its 1.43 mW of idle power (placement
estimate, activity of the top bench's idle run). Right after the tree is
built, each delay buffer becomes the smallest of BUFx2 to BUFx10 (SLVT)
that keeps every clock pin below the net feeding its chain within 1.5 ps of
its arrival before, the latest at SS and the earliest at FF. Read on s19's
tree stage, that left 5 of the 19 on BUFx12, moved no register clock pin by
more than 1.8 ps, and took the chains to 0.14 mW.

The register files' clock pins are taken off before the tree is built and
joined to the nearest leaf net of the register tree after it. Left in, they
would get a macro tree of their own and be clocked well ahead of the flops
around them.

Those two pins load their leaf beyond what the tree builder sized it for.
Right after they join, every register clock pin is read at SS on the
placement estimate against (60 - 5) ps x 1.25, the typical limit less a
margin, scaled by the least ratio of slow to typical slew seen at the clock
pins. A leaf over that target gets the next larger clock buffer, and a leaf
already on BUFx12 is split in two by sink capacitance. Timing is brought up
to date after each round before the pins are read again, so a leaf already
under the target is left alone. The ECO stage runs the same repair on the
extracted routing.

Once the tree is built, every net is estimated on the legalized placement
and the SDC is read again, so the port budgets count from the tree's mean
arrival, and the lane bands are removed. The setup
repair (which may swap Vt), the hold repair (5 ps margin, both corners) and
a last setup pass (sizing and buffering only) are each legalized before the
next is judged.

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6, with a 25% adjustment on
every layer. Once the global routes are estimated, the SDC is read again,
so the port budgets count from the register that the routed clock puts
nearest the mean arrival. Global routing then repairs slew, setup and hold
again with an incremental route after each repair. After detailed routing,
the ECO stage (``flow/common/eco.tcl``) extracts the routed database, repairs
slew, setup (20 ps margin, sizing and flavour swaps only) and hold from the
extracted parasitics, and routes the changed nets again (the slice run
record, s12 to s16). The stages time the functional mode, in which
``rst_n`` is asynchronous and has no hold check; the shift mode times it
against its port budget like any other input, and on s19 its path into the
core reset synchronizer missed hold there by 2.5 ps at FF. A hold pass with
the shift-mode SDC therefore follows the ECO stage: it reads the extracted
result, repairs hold in that mode to 5 ps where an endpoint is under 2 ps,
routes the changes, and repeats on its own result until a pass finds
nothing under 2 ps (at most three passes). The final stage adds filler cells (no decap cells, which
can break spacing to wires placed before them) and writes the netlist, the
DEF and the database, and then extracts with the kit's rules, which serve
both corners.

Checks
------

Two scripts hold the placed slice to these rules, and ``make place-slice``
and ``make ci`` fail when they fail.

* ``scripts/check_flow.tcl``: no unconstrained endpoint, no SDC warning (a
  constraint that matches nothing is one), legal placement, every macro fixed
  inside the core without overlap, every supply pin on its supply net.
* ``scripts/check_floorplan.tcl``: starting utilization and aspect, SLVT
  share, register file corners, orientation and keep-outs, pin sides and lane
  order, the nine chains traced through the netlist with their clocks and
  synchronizer pairs, and the routing and supply layers.
