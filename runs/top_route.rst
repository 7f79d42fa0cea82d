Top clock tree and routing, runs t6 and t7
==========================================

The top was placed again from the views of the routed slice (run s9), with
the ideal latency of 560 ps at every register before the tree, and then
taken through its clock tree, global and detailed routing to GDS. Timing is
at SS with the propagated clock, 5% derates and 25/8 ps uncertainty, with
the slices as their Liberty views.

============================  ==========  ==========  ========
stage                         WNS ps      TNS ps      hold ps
============================  ==========  ==========  ========
placement                     -1.0        -4.4        -0.6
clock tree and repair         -39.8       -43650      +4.8
global route, before repair   -916.1      --          -14.8
global route, after repair    -70.4       -25183      +4.7
============================  ==========  ==========  ========

Global routing used 4.5% of the resources on M2 to M7 with no overflow.

Clock tree
----------

The slice view gives the slice's clock pin a clock tree path of 261 ps at
SS. The tree builder balanced the top's registers against the slice pins
plus that path. The slice pins were reached 310 ps after the top's clock
pin, and the top's registers 594 to 731 ps after it (late arrivals with the
5% derate)::

  u_overlap_filter/g_entry[*].u_gate/u_icg   n= 376 min= 614.7 max= 619.4
  u_pipeline_gate/u_icg                      n=1978 min= 594.2 max= 717.4
  g_link[1].u_link_rx/u_hop_gate/u_icg       n=  65 min= 728.2 max= 730.9

So the top's registers are clocked later than the slices' registers, which
the plan has the other way round (the top's own registers at most 560 ps,
the slices' at about 560 ps). Every lane port path then loses the
difference, because the top's budgets count from the mean arrival at the
top's registers::

  Startpoint: lane_event[355] (input port clocked by clk)
  Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
                        642.2  642.2   clock network delay (propagated)
                        400.0 1042.2 v input external delay
                        310.1 1199.1   clock network delay (propagated)
                       -149.0 1025.1   library setup time

The rule table's clock pin lies 87 um from the nearest pin of any leaf net
of the register tree, so it was joined to that leaf with a long wire.

Global routing
--------------

Before repair the worst path was ``scan_en`` into ``u_slice3`` (-652 ps after
the first repair step), a 480 um net. After repair the worst path is the
asynchronous reset into ``u_slice3``, bounded to one core period::

  Startpoint: rst_n
  Endpoint: u_slice3/rst_n
                        0.0  642.2 v input external delay
     2   18.4   33.6  127.1  889.9 v rebuffer2967/Y (BUFx6f_ASAP7_75t_SL)
  ...
                             -70.4   slack (VIOLATED)

The bound counts from the mean clock arrival, which is late for the reason
above.

Detailed routing
----------------

The router needed seven passes and about 90 minutes on 8 threads (8,965
violations after the first pass, 705 after the third, 0 after the stubborn
tiles pass). With extracted parasitics the worst setup paths end in the top's
merge tree and landing buffers, and the worst hold misses (-30 ps) are scan
paths between the link receivers' entries::

  g_node[1].u_node/slot_event[1][45]$_SDFFCE_PN0P_/D    -46.53 (VIOLATED)
  g_link[0].u_link_rx/head_stored[62]$_SDFFE_PN0P_/D    -40.84 (VIOLATED)
  g_link[1].u_link_rx/g_entry[1].stored[38]$_DFF_P_/SI  -30.12 (VIOLATED)

Hold was repaired at global routing with estimated wires, and the routed
wires of the long link hops differ from those estimates. An ECO on the routed
database, after a tree that meets the budget, is the next step.

Not done in this run: a top tree that clocks the top's registers ahead of
the slices' (the trunk and the top's gates need their own balancing against
the slice view), and an ECO for the last violations.

Run t7: balanced tree
---------------------

t7 starts from the placement of t6, with the same slice views (s9). Only the
clock tree stage changed (``flow/mrg_top/clock_balance.tcl``, described in
the top floorplan note). We first set the window from the placement
estimate alone. In a trial with the top's registers at 490 to 550 ps (and
the delay buffers resized to BUFx4), the balance took out 56 delay buffers
and the hold repair then needed 5,260 buffers, because the deep tree behind the pipeline gate, which has no delay
buffers, stayed at 600 to 715 ps. We then compared the estimate at the
tree stage of t6 with its routed tree, branch by branch (SS, derated):

===============================  ===========  ===========  =====
branch of t6                     estimate ps  routed ps    ratio
===============================  ===========  ===========  =====
link entry registers             650 to 654   584 to 589   0.90
link hop registers               728 to 731   667 to 671   0.92
landing registers                636 to 662   550 to 604   0.87
overlap filter entries           615 to 619   525 to 531   0.86
pipeline gate                    594 to 717   494 to 599   0.83
slice clock pins                 345 to 360   270 to 301   0.79
===============================  ===========  ===========  =====

Global-route parasitics read these branches 3 to 5% later than the
placement estimate, and an estimate on M7 RC 6 to 10% earlier, with the
same spread between branches. We kept the plan's M5 estimate and set the
windows of t7 (560 to 625 ps for the top, 330 to 355 ps for the slice
pins) from the ratios.
The balance took out 16 delay buffers (99 to 83).

============================  ==========  ==========  ========
stage                         WNS ps      TNS ps      hold ps
============================  ==========  ==========  ========
clock tree and repair         -28.4       -13815      +4.8
global route, after repair    -42.1       -645        -24.8
routed, extracted             -37.6       -4144       -24.9
============================  ==========  ==========  ========

The tree stage needed 2,582 hold buffers against 3,069 in t6. Global routing
had no overflow. The router took 76 minutes on 8 threads (9,134 violations
after the first pass, 12 after the fourth, 0 after the eighth).

With extracted parasitics, the worst setup paths end in the result queue's
slot registers and the worst hold misses are scan paths into the link
entries, as in t6::

  u_result_queue/slot[0][74]$_SDFFCE_PN0P_/D                 -37.61 (VIOLATED)
  g_link[3].u_link_rx/g_entry[5].stored[8]$_DFF_P_/SI        -24.90 (VIOLATED)

The flow's global-route hold of -24.8 ps is on the lane inputs into
``u_slice3``, which the hold repair could not mend there. The extracted
figures still show 18 slew misses over 320 ps (``u_ring_node`` and result
queue nets, 88 in t6). These are left for an ECO on the routed top.

The first flat timing of t7 stopped on its parasitics check: nine memory
clock nets were only partly annotated::

  Warning 1652: build/mrg_top/final.spef line 1837572, pin
    memory_clock_u_rule_check_g_count__1___u_counts_u_mem_wclk:8 not found.
  FAIL: the unannotated drivers could not be parsed

Each memory's clock buffer and its output net had the same name, and
OpenSTA's SPEF reader took the net's nodes for pins of the buffer. The nine
nets of t7 were renamed on the routed database (``memory_clock_*_net``) and
the final stage was run again, and the tree stage now names them so. Flat
timing then annotated every loaded net.

Flat, with s9 and t7 and both levels' extracted parasitics, every register
and memory is clocked 480.8 to 570.4 ps after the top's pin at SS (limits
595 and 100 ps of skew), against 494.4 to 671.0 ps in t6. The table by
level is in the top floorplan note.


The whole sign-off run of t7 (signoff 1.6d, with the slice views of s9)
took 95 minutes on 10 jobs::

  OPEN  slack        29 of 36 items passed
  OPEN  clocks       14 of 16 items passed
  OPEN  electrical   9 of 13 items passed
  OPEN  ir           0 of 2 items passed
  OPEN  crossings    7 of 8 items passed
  OPEN  levels       0 of 1 items passed
  SIGNOFF OPEN mrg_top (not signed off): 24 passed; open: crossings, ir,
  slack, clocks, electrical, levels

=============================  ==========================  ==========================
item                           t6                          t7
=============================  ==========================  ==========================
setup at SS                    -46.5 ps, 1,541 endpoints   -37.7 ps, 257 endpoints
hold at FF                     -26.1 ps, 336 endpoints     -24.9 ps, 439 endpoints
port-register skew at SS       73.6 ps (limit 44.5)        passes at every corner
clock-pin slew at TT           113 ps at 46 pins           113.8 ps at 32 pins
slew at SS                     0.45 ns at 86 pins          0.434 ns at 17 pins
static IR drop                 4.52%                       4.52% (same grid)
=============================  ==========================  ==========================

DRC, LVS, routing, macros, grid, power, equivalence, the RTL match, the
gate-level runs, corners, parasitics, sdc, constrained, exceptions and
record pass. Crossings stays a ``tool:`` row, and ``levels`` waits for the
slice.

t8: frozen RTL, new grid, clock leaves repaired
-----------------------------------------------

t8 is the top built by ``make signoff`` from the frozen RTL, on the views of
the slice s11, with the denser grid and the clock leaves repaired after the
balance (``flow/mrg_top/clock_balance.tcl``).

============================  ==========  ==========  ========
stage                         WNS ps      TNS ps      hold ps
============================  ==========  ==========  ========
placement                     -2.0        -10.4       +5.9
clock tree and repair         +0.1        0           +4.8
global route, after repair    -39.3       -630.3      +4.2
routed, flow's own reading    -27.5       -1386.6     -11.7
============================  ==========  ==========  ========

The balance took 16 delay buffers out and left 52 of 4,875 sinks after its
window in the estimate (694 in t7). The leaf repair then split, upsized or
moved the buffers of 10 leaves in its first round and 5 more in four later
rounds, and its sixth round found no clock pin over 55 ps in the
estimate. The tree stage added 939 hold buffers and global routing 180
(2,164 in the final netlist, 2,954 in t7). Global routing used 4.4% of M2 to
M7 with no overflow and nothing on M7, so the denser M7 straps over the
slices cost no routing. Detailed routing took 85 minutes on 8 threads and
ended with 0 violations. The worst setup path at global route, 39.3 ps short,
is the flow's own bound on ``scan_en`` (4000 ps while it is free) into
``u_slice3``, whose view asks for 1248 ps of setup. Sign-off holds
``scan_en`` constant in both modes.

With the typical libraries and the final SPEF, no register clock pin of the
top is over 60 ps (worst 37.0 ps at ``g_link[1].u_link_rx/out_credit``),
against 113.8 ps at 32 pins in t7. That was run by hand on the final
database; sign-off's figure is below.

The flow's own final report already showed the worst slew miss of the
run: ``scan_en`` reaches the scan enables of ``g_link[3]``'s receiver (173
pins on one net) with up to 0.73 ns, against 0.32 ns. The net's driver has
35 ps and the net 211 fF, so its wire resistance is the cause, and the
repair at global route read 0.56 ns there and left it.

The whole sign-off run of t8 (signoff 1.6d, 10 jobs, ``--record``, with the
views of s11) took 107 minutes beside the project's own checks::

  OPEN  crossings    7 of 8 items passed
  OPEN  electrical   7 of 13 items passed
  OPEN  slack        29 of 36 items passed
  OPEN  levels       0 of 1 items passed
  SIGNOFF OPEN mrg_top (not signed off): 25 passed; open: crossings, slack,
  electrical, levels

=============================  ==========================  ==========================
item                           t7                          t8
=============================  ==========================  ==========================
setup at SS                    -37.7 ps, 257 endpoints     -27.5 ps, 97 endpoints
hold at FF                     -24.9 ps, 439 endpoints     -11.7 ps, 119 endpoints
clock-pin slew at TT           113.8 ps at 32 pins         37.0 ps, passes
port-register skew             passes                      passes
slew at SS                     0.434 ns at 17 pins         0.67 ns at 178 pins
static IR drop                 4.52%                       0.82%
=============================  ==========================  ==========================

The worst setup path runs from ``hop_event`` into ``head_stored`` in
``g_link[3]``'s link receiver, and the hold misses are scan paths between
that receiver's registers. The slew misses are the ``scan_en`` net above.
DRC, LVS, routing, macros, grid, IR drop, clocks, power, equivalence, the
RTL match, the gate-level runs, corners, parasitics, sdc, constrained and
exceptions pass. Crossings stays a ``tool:`` row (the same result with
signoff 1.6d), and ``levels`` waits for the slice.
