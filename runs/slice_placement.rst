Slice placement, runs s1 to s4
==============================

The slice went through synthesis and our own stages (floorplan, pins, macros,
power grid, scan swap, global placement, scan stitch, placement) four times
while its RTL was being finished. The first run took the RTL as it stood, with
some units still in progress, and missed the 889 ps clock by 50 ps with 2.2 ns
of total negative slack.

With the full RTL at ``DUP_DEPTH`` 8, synthesis gave 27,993 cells, of which
24,651 were logic cells, against the plan's 22,000. The window comparators
and registers are the only part that the parameter sizes, so we set it to 4,
the value nearest the plan's size, and sized the floorplan from that netlist
(26,732 cells, 3,534 um2, die 128.52 x 64.26 um at 54.2% starting
utilization). The slice is about 17% larger than the plan's 110 x 55 um,
because the ASAP7 cells came out near 0.13 um2 on average rather than 0.10.

The worst path after s4 runs from a lane port through the 64-bit parity check
into the lane receiver's state, in the cycle in which the event arrives::

  Startpoint: lane_event[431] (input port clocked by clk)
  Endpoint: g_lane[6].u_lane_rx/state[6]$_SDFF_PN1_
                        430.0  660.0 ^ input external delay
      2   24.8   84.7   40.2  705.6 ^ input506/Y (BUFx3_ASAP7_75t_SL)
      1    1.6   66.2   90.2  795.8 ^ g_lane[6].u_lane_rx/_0893_/Y (XNOR2x1_ASAP7_75t_SL)
  ...
                             -12.1   slack (VIOLATED)

=====================  =====  =====  =====  =====
figure                 s1     s2     s3     s4
=====================  =====  =====  =====  =====
WNS (ps)               -50.0  -22.4  -12.9  -12.1
TNS (ps)               -2219  -815   -542   -513
hold at FF (ps)        -12.7  -7.9   -5.8   -5.7
utilization placed     61%    60%    60%    61%  
=====================  =====  =====  =====  =====

The target for this stage, WNS no worse than -45 ps, is met. The parity path
is the one to shorten if the clock tree takes the margin away: the lane event
can be registered before the parity check at the cost of one cycle of
latency, which the 24-cycle budget still holds. Not run: clock tree, hold
repair, routing. SLVT was 22.7% of cells after placement (limit 28%).
