Top clock tree and routing, run t6
==================================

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
