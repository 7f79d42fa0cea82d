Slice clock tree and routing, runs s6 to s18
============================================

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

The whole sign-off run of s11 (signoff 1.6d, 6 jobs, then again on 4 jobs
with ``--record``) ends::

  OPEN  slack        33 of 36 items passed
  OPEN  clocks       14 of 16 items passed
  SIGNOFF OPEN mrg_slice (not signed off): 25 passed; open: slack, clocks

=============================  ==========================  ==========================
item                           s9                          s11
=============================  ==========================  ==========================
setup at SS                    -0.6 ps, 1 endpoint         -2.3 ps, 8 endpoints
hold at FF                     +2.8 ps                     -18.5 ps, 5 endpoints
clock-pin slew at TT           75.6 ps at 18 pins          66.7 ps at 20 pins
static IR drop                 0.74%                       0.39%
cell area                      4,228 um2                   4,375 um2
=============================  ==========================  ==========================

DRC, LVS, routing, equivalence, the RTL match, the gate-level runs,
crossings, coverage, mutants and power pass.

s12: the ECO stage on s11
-------------------------

The ECO stage (``flow/common/eco.tcl``, ``make eco-slice``) reads the routed
database, upsizes or splits the clock leaves over the slew limit, repairs
slew, setup and hold with a 10 ps setup margin, legalizes with unchanged
cells locked, takes the wires off every net whose pins changed and routes
again. On s9's routing with s9's own SDC it routed clean in 22 minutes on
4 threads and left setup +9.9 ps, hold +4.9 ps and the worst clock pin at
50.1 ps at TT, by its own reading.

On s11 the router first stopped again in its third pass::

  [ERROR DRT-1231] Pin g_lane\[7\].u_lane_rx/g_entry\[2\].entry\[41\]$_DFF_P_/SI does not have access point

The flop and its scan-in net were untouched, and a fresh pin access on the
same database gives the pin its access point. The net's kept M2 wire runs
along the pin's M2 shape across a gcell line, where the router cuts its
windows. A piece of the pin with the wire's end lies in a window that holds
none of the pin's access points, and when a fault in that window rips the
net up, the route stops. The earlier stop of s10 on
``u_regs/lane_errors[2][23]/SE`` has the same geometry. This was read from
the layout of the two failures, not from the router's source. The stage
therefore also takes the wires off the 114 kept nets that run along one of
their pins across a gcell line. It also takes the clock tree's non-default
rules off for the route, since the router otherwise judged the kept clock
wires at double spacing and found faults at their vias all over the block.

=============================  ==========================  ==========================
item                           s11                         after the ECO
=============================  ==========================  ==========================
setup at SS                    -1.6 ps                     -12.0 ps
hold at FF                     -19.0 ps                    +4.3 ps
clock-pin slew at TT           66.7 ps at 20 pins          50.6 ps, none over 60
routing                        0 violations                0 violations in 33 minutes
=============================  ==========================  ==========================

These are the stage's own readings after extraction (sign-off was not run on
it). The stage added 192 hold buffers and 39 upsized cells and fails on the
setup that is left: the worst path runs from ``lane_valid[5]`` through a new
hold buffer to ``g_lane[5].u_lane_rx/state[2]``. The repair judged the new
nets by wire load models (EST-0027) and read +0.4 ps before routing. The
stage is not in the chain of stages until it meets setup as well, so s11
stays the slice.

s13: the ECO stage in the chain
-------------------------------

The ECO stage now runs in the chain of ``make signoff`` as ``13_eco``,
between detailed routing and ``final``. s13 is s11's routing (unchanged
stages 1 to 12, 8 threads) taken through it on 12 threads, in 13 minutes.

Two causes held s12 back, and both were read from its log and a few short
sessions on s11's routed database:

- The repairs timed new nets without wire. With only the SPEF read, the
  estimator has nothing for a new net and falls back to the wire load
  model (EST-0027). The stage now runs ``estimate_parasitics -placement``
  before it reads the SPEF, so new and changed nets get placement
  estimates and the rest keep their extracted values. On s11 the slack was
  the same either way (-1.59 ps setup, -19.0 ps hold), and hold repair then
  needed 87 to 121 buffers instead of s12's 192.
- With the estimator set, the setup repair's buffering moves stop with
  GRT-0703 or RSZ-0074 while the incremental route is open, and the first
  fixed run with sizes only (no flavour swap) left -1.95 ps on
  ``lane_event[403]`` through the parity tree into
  ``g_lane[6].u_lane_rx/state[4]``, whose last gates were LVT. The setup
  repair now sizes and swaps flavours but does not buffer.

The stage reads the parasitics again after its clock leaf edits, since those
leave the estimator's state stale (EST-0104), and it no longer fails on
timing left over, which sign-off judges. A routing fault still fails it.

=============================  ==========================  ==========================
item                           s11                         s13
=============================  ==========================  ==========================
setup at SS                    -2.3 ps, 8 endpoints        +0.43 ps
hold at FF                     -18.5 ps, 5 endpoints       +2.25 ps
clock-pin slew at TT           66.7 ps at 20 pins          50.5 ps, none over 60
ECO changes                    --                          12 upsized, 38 to SLVT,
                                                           133 hold buffers,
                                                           2 leaves upsized, 1 split
routing                        0 violations                0 violations, 0 antennas
cell area                      4,375 um2                   4,390 um2
=============================  ==========================  ==========================

The setup and hold figures and the cell area are sign-off's; the stage read
+0.43 ps and +1.93 ps. s13's first whole sign-off run ended SIGNOFF FAIL only
because the two pending rows for slack and clocks had nothing left to
fail under::

  FAIL  slack        36 of 37 items passed, 246 s
          fail pending/*: nothing fails under the pending row mrg_slice:slack: remove the row
  FAIL  clocks       16 of 17 items passed, 677 s
          fail pending/*: nothing fails under the pending row mrg_slice:clocks: remove the row

The rows were removed and the whole run repeated (signoff 1.6d, 6 jobs,
``--record``, from ``make build/signoff/status/mrg_slice``)::

  PASS  slack        36 of 36 items passed, 271 s
  PASS  clocks       16 of 16 items passed, 674 s
  SIGNOFF PASS mrg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures: static IR drop 0.386% (0.5%), mean clock arrival
250.7 ps at SS with 36.2 ps of skew and 19.1 ps of port skew, power 28.9 mW
under the bench's workload, 0 router violations and DRC passed. The margins
are thin: the worst setup path (the core reset into the watermark) has
0.4 ps and the worst hold path (``lane_valid[6]`` at FF) 2.3 ps, where flat
timing has read hold inside a slice 4 to 6 ps worse than the slice alone.

The slice's clock leaves are still mended by the ECO, not at their cause in
the tree stage, and the scan enable still depends on the repairs at this
level (the top has its own tree stage for it since t9). Both change the
slice's stages before routing, so they need a new slice and top, which this
run did not take on.

s14 to s16: the ECO stage timed as sign-off times it
----------------------------------------------------

t9's run showed that the ECO stage and sign-off read ``result_ready``'s
budget from different registers (the top run record). A session on t9's
final database confirmed the cause: read before the SPEF, the top's SDC
picks ``g_link[0].u_link_rx/g_entry[5].stored[35]`` as the register nearest
the mean clock arrival, and the path reads +1.58 ps; read after it, the pick
is ``g_entry[0].stored[61]`` and the path reads -10.94 ps (sign-off: -10.4
ps). The SDC's budgets count from a register picked when the SDC is read,
and the stage read it before any wire was known. The stage now reads the
libraries and the database, extracts, reads the parasitics and only then the
SDC. This changes the slice's stage too, so the slice was taken through it
again from s11's routing (stages 1 to 12 unchanged, 8 threads).

- s14 (12 threads, setup margin 10 ps as before): the stage read -2.01 ps
  after its repairs were routed, on the core reset into
  ``u_watermark/pair_valid[3]``, a path that the stage had not touched and
  that its setup repair had seen above its margin. The same path is s13's
  worst (+0.43 ps in sign-off): the reset's buffer chain in the watermark
  unit, four BUFx2 and BUFx3 with slews up to 120 ps. Not kept.
- s15 (8 threads): a second repair round was tried, repairing from the
  first round's extraction. In the first round's session and in a new
  session alike, the design repair of the second round stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_queue/_2084_/Y' and net 'u_queue/_0780_' at grid (68115, 12255): found route to 1 pins, expected 10

  The first round's routing leaves the global routes of some nets
  incomplete for the next incremental route. The rounds were taken out
  again, and s15 left no database.
- s16 (8 threads): the setup repair now works to 20 ps of margin, so that
  paths the stage does not touch keep room for the routing of its changes,
  while the hold repair keeps 10 ps of setup slack as before (a separate
  setting, ``HOLD_SETUP_MARGIN``), since the lane inputs' hold buffers sit
  on paths with less setup slack than 20 ps. The design repair also runs
  again after the setup repair, since gates that it makes larger load their
  drivers more; on s16 it changed nothing.

=============================  ==========================  ==========================
item (stage's own readings)    s14                         s16
=============================  ==========================  ==========================
setup at SS                    -2.01 ps                    +6.32 ps
hold at FF                     +3.23 ps                    +2.87 ps
clock-pin slew at TT           50.5 ps, none over 60       50.5 ps, none over 60
ECO changes                    --                          125 upsized, 211 to SLVT,
                                                           198 hold buffers,
                                                           2 leaves upsized, 1 split
=============================  ==========================  ==========================

The setup repair stopped short of its margin on the lane paths into
``g_lane[0].u_lane_rx/state`` (RSZ-0062, +8.0 ps in its estimate). The stage
took 13 minutes on 8 threads with 0 router violations.

s16's whole sign-off run (signoff 1.6d, 6 jobs, ``--record``, from
``make build/signoff/status/mrg_slice`` after ``make views-slice``)::

  PASS  electrical   13 of 13 items passed, 129 s
  PASS  slack        36 of 36 items passed, 132 s
  SIGNOFF PASS mrg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==========================  ==========================
item (sign-off)                s13                         s16
=============================  ==========================  ==========================
setup at SS                    +0.43 ps                    +6.92 ps
hold at FF                     +2.25 ps                    +2.42 ps
clock-pin slew at TT           50.5 ps                     50.5 ps
mean clock arrival at SS       250.7 ps, skew 36.2 ps      251.2 ps, skew 36.3 ps
static IR drop                 0.386%                      0.386%
cell area                      4,390 um2                   4,392 um2
power (bench workload)         28.9 mW                     28.9 mW
=============================  ==========================  ==========================

Setup has 6.9 ps now; hold at FF is still thin (2.4 ps), where flat timing
has read hold inside a slice 4 to 6 ps worse than the slice alone. The
slice's clock leaves are still mended by the ECO and its scan enable still
depends on the repairs, as in s13.

s16 from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~

A clean checkout of commit ``770705c``, with an empty ``build/`` and 8
threads, built the slice again twice: once with ``make views-slice``, and
once as the first part of ``make -j2 -k signoff``. Both times the ECO
database, the final database and netlist, the LEF and the three Liberty
views were byte-identical to s16's, and the SPEF differed only in its date
line. s16 is therefore the slice that ``make`` builds at 8 threads.

s17: clock leaves sized in the tree stage, a scan-enable tree
-------------------------------------------------------------

s11's slow clock pins (66.7 ps at TT against 60, 20 pins) were all on two
leaves. Each register file's two clock pins are taken off before the tree
is built and joined afterwards to the nearest leaf of the register tree, so
they did not count in that leaf's sizing. On the tree stage's own estimate
those two leaves, on BUFx8, read 89.6 and 90.6 ps at SS, and every other
leaf 23 ps or less. The ECO stage mended them on the routed database
(upsized, one split) in s12 to s16.

The tree stage now runs the same leaf repair as the ECO stage
(``flow/common/clock_leaves.tcl``), right after the register files join
the tree: a leaf over the target at SS ((60 - 5) ps x 1.25) gets the next
larger clock buffer, and a leaf already on BUFx12 is split in two by sink
capacitance. The scan enable gets its own buffered tree after stitching
(``flow/common/scan_enable.tcl``, as at the top since t9), and the global
route stage reads the SDC again once the routes are estimated, so that its
repairs count the port budgets from the register that the routed clock
puts nearest the mean arrival. s17 is the slice built by ``make`` from
synthesis with these changes, on 8 threads.

::

  scan enable: 4866 sinks, 122 leaves, 23 trunk buffers, 0 repeaters, 6 levels
  scan enable: worst slew 102.7 ps at g_lane[4].u_lane_rx/g_entry[2].entry[49]$_DFF_P_/SE, 0 of 5011 pins over 250 ps
  round 1: clknet_leaf_20_root_clk from clkbuf_leaf_20_root_clk (BUFx8_ASAP7_75t_SL), 89.59 ps at g_node[0].u_node/head_select[0]$_SDFF_PN0_/CLK
  round 1: clknet_leaf_77_root_clk from clkbuf_leaf_77_root_clk (BUFx8_ASAP7_75t_SL), 90.61 ps at g_node[3].u_node/progress_key[31]$_SDFFE_PN0P_/CLK
  clock leaves changed: 8

The estimate inside the stage does not follow a split: a net whose sinks
are moved in the database keeps its old parasitics in that session, so
both leaves read the same figure in all three rounds, and each was upsized
and then split twice (three BUFx12 each), where one split may have been
enough. Read in a new session from the stage's database, the pins of those
leaves are at 15.3 to 15.7 ps at SS and the slowest leaf at 23.3 ps. A
resize is followed correctly in the session (a leaf set to BUFx4 there read
19.2 ps).

=============================  ==========================  ==========================
item                           s16                         s17
=============================  ==========================  ==========================
global route (after repair)    -15.4 ps, TNS -441.9 ps,    -10.7 ps, TNS -170.7 ps,
                               hold -13.6 ps               hold +5.0 ps
ECO stage, before              --                          setup +0.76 ps, hold
                                                           -0.80 ps at FF, clock-pin
                                                           slew 20.2 ps at TT
ECO stage, after               setup +6.32 ps, hold        setup +7.97 ps, hold
                               +2.87 ps                    +2.41 ps
ECO changes                    198 hold buffers, 2         79 hold buffers, no clock
                               leaves upsized, 1 split     leaf changed
=============================  ==========================  ==========================

s17's whole sign-off run (signoff 1.6d, 6 jobs, ``--record``, started by
``make signoff`` from a clean checkout)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF PASS mrg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==========================  ==========================
item (sign-off)                s16                         s17
=============================  ==========================  ==========================
setup at SS                    +6.92 ps                    +7.42 ps
hold at FF                     +2.42 ps                    +2.28 ps
clock-pin slew at TT           50.5 ps                     20.3 ps
mean clock arrival at SS       251.2 ps, skew 36.3 ps      252.4 ps, skew 37.0 ps
port skew at SS                19.2 ps                     19.5 ps
static IR drop                 0.386%                      0.386%
cell area, utilization         4,392 um2                   4,360 um2, 65.3%
power (bench workload)         28.9 mW                     29.0 mW
=============================  ==========================  ==========================

The worst setup path is still ``lane_event[22]`` into lane 0's progress
key, and the worst hold path at FF is ``lane_event[510]`` into lane 7's
``hit_counted``. Hold at FF is 0.14 ps thinner than s16's. The ``make
signoff`` in the same build that went on to build t13 (the top run record)
ran the slice's sign-off again and got the same verdict and figures.


The ECO stage's script is now built from the steps that the top's hold
pass shares (``flow/common/eco_steps.tcl``). Run again on s17's routing in
the build that went on to t14, it gave a ``13_eco`` and a final database
byte for byte equal to s17's, and a SPEF equal apart from its date line.

s18: the tree stage's leaf repair and budget register
-----------------------------------------------------

s17's tree stage split the two leaves that take the register files' clock
pins twice each. A session that printed the leaf's driver slew after each
change showed the cause: the first round's resize to BUFx12 brought the
driver from 89 to 65 ps at SS, and with that reading taken, the estimate
after the round kept it (65.6 ps at the pin) and the repair stopped after
one round. Without it, the estimate taken with the round's changes still
pending left the pins at their old 89.6 ps, and the next two rounds split
leaves that were already under the target. The leaf repair now brings
timing up to date after each round and before the estimate. The stage also
estimates every net on the legalized placement before it reads the SDC
again, so that the budget register is picked on wire.

s18 is s17's placement taken through the tree stage with both changes and
on to the final stage (3 threads, outside the main flow). Judged at global
route against the same placement with the leaf change alone:

=============================  ==================  ==================  ==================
stage                          s17                 leaf change alone   s18 (both)
=============================  ==================  ==================  ==================
tree: leaves changed           8 (2 split twice)   2 (resized)         2 (resized)
tree: after repair             +0.2 ps, hold +0.3  +0.5 ps, hold +0.9  +0.1 ps, hold -5.9
global route, after repair     -10.7 ps, TNS       -12.9 ps, TNS       -13.3 ps, TNS
                               -170.7, hold +5.0   -226.1, hold +4.7   -144.6, hold +4.6
ECO, before                    +0.76 ps, hold      --                  -1.29 ps, hold
                               -0.80, 20.2 ps TT                       -1.88, 58.1 ps TT
ECO, after                     +7.97 ps, hold      --                  +5.61 ps, hold
                               +2.41, 20.3 ps TT                       +0.57, 30.4 ps TT
=============================  ==================  ==================  ==================

With the leaves only resized in the tree stage, the routed wire brought
them to 58.1 ps at TT, and the ECO stage split each once (69.1 and 74.1 ps
at SS against its 68.75 ps target), which left them at 30.4 ps. Setup and
hold after the ECO came out thinner than s17's. s18's whole sign-off run
(signoff 1.6d, 3 jobs, without ``--record``, outside the locked copy's
folder, so ``lock`` had nothing to compare) ended SIGNOFF PASS with 28
checks passed: setup +6.23 ps at SS, hold +0.64 ps at FF (s17 +7.42 and
+2.28 ps), mean clock arrival 251.6 ps at SS. The two
changes are not in the flow yet, because they change the slice and the top
would have to be built on it again.

s19 and s20: shift-mode hold of rst_n, delay pads
-------------------------------------------------

s19 (the slice on the RTL whose markers bound the hits waiting in its
merge tree) ended SIGNOFF FAIL on one endpoint, in shift mode at FF::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_core_reset/meta$_DFF_P_
     0.1463 ^ u_out/out_event[45]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0000    0.1463   v input external delay
     0.1826   data arrival time
     0.1851   data required time
    -0.0025   slack (VIOLATED)

The functional mode gives ``rst_n`` no hold check, and the flow timed that
mode alone. Read on s19's ECO database with the shift-mode SDC and both
corners loaded, the same path had +6.9 ps: the budget counted from
``g_lane[3].u_lane_rx/state[4]``, 9.3 ps later at FF than sign-off's
reference register. Two things made the difference. With both corners
loaded the reference is the register nearest the mean at both, where
sign-off picks it at one corner; and with ``scan_en`` held at 1 OpenSTA
passes no clock edge through the clock gates, so their registers dropped
out of the mean, where sign-off times them. With the fast corner alone and
the SDC less that case analysis, the flow read -2.50 ps from
``u_out/out_event[45]``, as sign-off did. The new stage ``14_shift_hold``
does that: on s19's ECO database it added eight hold buffers (shift hold
+5.02 ps at FF) and passed clean on its first pass.

The same run's idle power read 15.04% of full load against 15%. Read with
the top bench's idle activity on s19's tree stage, the nineteen delay
buffers of a slice, all BUFx12 SLVT, drew 0.20 of the slice's 1.43 mW.
The tree stage now gives each the smallest SLVT buffer that keeps every
clock pin below its chain's feeding net within 1.5 ps of its arrival, at
SS (latest) and FF (earliest): on s19's tree 14 of 19 changed, no register
moved by more than 1.8 ps, and the pads fell to 0.14 mW. A first version
of that step judged each choice before the changed nets' parasitics were
estimated again and read errors of up to 35 ps; the step now estimates
the pad's two nets after each trial.

s20 is the slice built from an empty ``build/`` by ``make NUM_CORES=12
TOP_SIGNOFF_CORES=14 -j2 -k signoff`` at commit ``bbf197b`` (17:18 to
18:09 from synthesis to the final database). The tree stage resized 15
of 19 pads (worst arrival change 1.46 ps). The ECO stage ended at +2.54 ps
of setup at SS and +3.75 ps of hold at FF, and the shift-mode pass found
1.72 ps of hold at FF, added seven buffers and ended at +5.01 ps. The first
sign-off run failed only on the pending row that s19 had left::

  FAIL  slack        36 of 37 items passed, 57 s
        fail pending/*: nothing fails under the pending row mrg_slice:slack: remove the row

With the row removed from that checkout, sign-off was run again by hand on
the same build and gave SIGNOFF PASS with 28 checks: setup +1.9 ps at SS,
hold +3.4 ps at FF in functional mode and +5.0 ps in shift mode, clock
latency 254.2 ps mean at SS, skew 54.8 ps, port skew 21.7 ps, clock-pin
slew 45.8 ps at TT, static IR drop 0.386%. ``make idle-power`` on the
slice alone read 11.30% (1.354 of 11.984 mW), against s19's 11.84%.
