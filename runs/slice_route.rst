Slice clock tree and routing, runs s6 to s9
===========================================

These runs took the slice from its placed database through the clock tree,
global and detailed routing to GDS. Timing is at SS with the propagated
clock, 5% derates and 25/8 ps uncertainty, with both corners loaded. Hold
is the worst of SS and FF after repair.

s6: lane receivers across the slice
-----------------------------------

The first tree was the stock builder's with LVT buffers and a 10 ps hold
margin, on the s5 placement. After the tree the setup repair (sizing and
buffering only) stopped at -32 ps, and global routing kept that figure with
no overflow. Every failing path ran from a lane port through the 64-bit
parity check::

  Startpoint: lane_event[441] (input port clocked by clk)
  Endpoint: g_lane[6].u_lane_rx/progress_valid$_SDFFE_PN0N_
                      430.0  740.8 v input external delay
     2   28.1   16.8   23.8  774.3 v input517/Y (BUFx12f_ASAP7_75t_SL)
     1    1.6   61.6  111.9  886.1 v g_lane[6].u_lane_rx/_0847_/Y (XOR2x1_ASAP7_75t_SL)
  ...
                             -32.2   slack (VIOLATED)

The first XOR took 112 ps because it drove a long wire. The mean position of
each lane's receiver cells showed why: the placer had mirrored the lanes.
Lane 0's receiver sat at x = 113 um, under lane 7's pins, and lane 7's at
x = 22 um, so every lane event crossed the slice in its arrival cycle.

Fix: a placement region for each lane's receiver, in the band under its own
pins (``flow/mrg_slice/regions.tcl``). The run was stopped before detailed
routing.

s7 and s8: hold repair undoes setup
-----------------------------------

With the lane bands (density 0.6), SLVT clock buffers and a 5 ps hold margin,
the placed slice met timing (WNS +1.1 ps, TNS 0). After the tree the setup
repair reached -25 ps, and then the hold repair, which added 1,108 buffers,
left -67.7 ps. s8 made the bands deeper (density 0.45) and showed the same:
-5.4 ps after setup repair, -63.5 ps after hold repair.

A setup repair with Vt swaps, run again on the s8 database, reached +0.1 ps
with 160 resized cells. After 8 hold buffers and one legalization WNS was
-32.8 ps, and the legalizer reported::

  max displacement           32.9 u

The repairs grow cells inside full regions, and the legalizer then moves
cells far enough to break paths that had been repaired. Both runs were
stopped.

Fix: the clock tree stage removes the placement regions, since they have done
their work once the cells are placed. It legalizes after each repair before
the next one is judged, lets the first setup pass swap Vt, and runs a last
setup pass that may only size and buffer.

s9: routed
----------

On the s7 placement, with the fix above:

============================  ==========  ==========  ========
stage                         WNS ps      TNS ps      hold ps
============================  ==========  ==========  ========
placement                     +1.1        0           +2.7
clock tree and repair         +0.3        0           +5.0
global route, before repair   -36.5       --          -2.1
global route, after repair    -1.3        -1.4        +3.1
============================  ==========  ==========  ========

The tree stage added 1,014 hold buffers and global routing 216, most of them
on lane ports, whose minimum input delay is 0 against the mean clock
arrival. Global routing used 27.6% of the resources on M2 to M6 with no
overflow. The clock reached the slice's registers 241 to 333 ps after the
clock pin at SS (the latest being a register file's read clock) and 146 to
202 ps at FF.

s11: frozen RTL, rebudgeted lane inputs, denser grid over the register files
------------------------------------------------------------------------------

s11 is the slice built by ``make signoff`` from the frozen RTL, with the
lane inputs at -30/460 ps (the rebudget in the constraints note) and M5
straps at 2.16 um over the two register files.

============================  ==========  ==========  ========
stage                         WNS ps      TNS ps      hold ps
============================  ==========  ==========  ========
placement                     -11.8       -18.7       -6.7
clock tree and repair         +0.2        0           +0.3
global route, before repair   -38.2       --          -2.6
global route, after repair    -15.4       -441.9      -13.6
routed, flow's own reading    -1.6        -5.7        -19.0
============================  ==========  ==========  ========

The lane inputs' -30 ps minimum took the hold buffers from 1,230 (s9) to
2,551, and the cell area from 4,817 to 4,964 um2 (66%). Global routing used
28.3% of M2 to M6 with no overflow, and the router ended with 0 violations.
The flow's hold repair left one endpoint::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

It is ``lane_event[382]`` into ``g_lane[5].u_lane_rx/lane_credit``, whose
input buffer also feeds the lane's parity tree. Its setup slack is 44 ps, so
a delay cell on that one load pin can mend it in the ECO.
