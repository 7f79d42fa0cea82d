Top placement, runs t1 to t4
============================

The top was taken from its synthesized netlist (23,548 cells, slices as black
boxes) through our own stages: slice abstract, floorplan, macros, pins, power
grid, scan swap, landing-register regions, global placement, scan stitch and
placement. The die is 575.91 x 174.42 um. The slices stand at a 138.24 um
pitch along the north edge (9.72 um channels), the rule table at the east end
and the banks and count register files in the south-east. The four slice
instances come from a LEF and one Liberty view per corner of the placed slice.

The slice's placed database has no clock tree, and ``write_timing_model`` gave
its clock pins a clock-tree path of 2.3 ns at SS. The top, with an ideal clock,
took that off every slice output arc, which made ``lane_credit`` and
``out_event`` arrive before the clock edge. The abstract script now sets that
path to zero and fails unless it finds exactly one for each clock pin, so the
arcs keep the slice's 230 ps of ideal latency, as the top constraints expect.

t1 missed by 99 ps at ``scan_out[12]``, because the slice's stitcher ended the
top's own chain at the east end. A top stitcher that orders flops in bands of
y fixed it (t2, -1.1 ps). In t2 the landing registers had drifted up to about
120 um toward the merge, away from their slices, so t3 pinned each slice's
landing register, clock gate and credit register to a region under the slice.

t3 then failed at the ``scan_out`` ports of chains 0 to 7, which run through
the four slices and leave ``u_slice3`` about 480 um from the west edge::

  Endpoint: scan_out[7] (output port clocked by clk)
                              -330.4   slack (VIOLATED)

With 625 ps from the slice's clock pin to its ``scan_out`` and a 400 ps outside
delay, 70 ps were left for the wire. The tester samples ``scan_out`` only in
shift mode, so t4 gives these outputs the whole period in functional mode
(constraints note). The worst path is now inside the top's merge::

  Startpoint: g_link[3].u_link_rx/head_full$_SDFF_PN0_
  Endpoint: g_node[1].u_node/progress_key[25]$_SDFFE_PN0P_
                              -1.0   slack (VIOLATED)

===========================  ========  ========  ========  ========
figure                       t1        t2        t3        t4
===========================  ========  ========  ========  ========
WNS (ps)                     -99.4     -1.1      -330.4    -1.0
TNS (ps)                     -99.4     -3.3      -4357.6   -4.4
worst functional path (ps)   --        -1.1      -67.3     -1.0
hold at FF (ps)              +14.8     +14.8     +14.9     +14.9
===========================  ========  ========  ========  ========

Lane setup slack is 8.2 to 8.5 ps at every slice and ``out_credit`` 468 to
503 ps, so the four placements see nearly the same port timing. Not run:
clock tree, hold repair, routing, IR drop, shift-mode timing and a chain flush.
``u_slice3`` has 163 supply vias against 177 on the other slices, which is not
yet understood.
