Top clock tree and routing, runs t6 to t14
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

t9: the top on s13, with its ECO, scan-enable tree and new tree step
--------------------------------------------------------------------

t9 is the top built by make from the views of s13, with four changes, each
from a cause read in t8:

- Scan enable. t8 failed the slew limit at 178 pins, nearly all on one
  ``scan_en`` net that the flow's repair had left at 173 pins across
  ``g_link[3]``'s receiver. A stage of its own (``8_scan_enable``) now
  builds the scan-enable tree by region from the placement before any
  repair: leaves of at most 40 enable pins within a 40 um half-perimeter,
  trunk nets of at most 8 loads and 80 um, repeaters along the spine from
  the west pin, all kept from the repairs by dont_touch. It built 146 leaves,
  39 trunk buffers and 8 repeaters for 5,019 sinks, with the worst enable
  slew 87.9 ps at SS in placement estimates (302.0 ps from the repair's
  buffering in t8's placement).
- Clock delay buffers. The builder's balance chains used its root buffer
  (BUFx12), whose chains took 42% of the top's idle power. Every pad inside a
  chain is now BUFx4; the last pad of each chain keeps its size, because a
  BUFx4 there drove 25 fF at 74 ps of slew in a trial on t8's placement. 73
  of t9's pads were swapped.
- Balance and leaf repair as one step. t8's five late registers (40 ps over
  the flat insertion limit once routed) sat on a trunk net that the leaf
  repair split after the balance. The two now repeat until neither changes
  anything, and a register still after the window joins the nearest leaf on
  the same clock gates that lies inside it (six moved in t9). Slices and
  memories are left out of the leaf repair, as sign-off's clock-pin slew
  leaves them out: a trial that split leaves with slice pins made the slices
  up to 32 ps later than their window. The step ended in its fifth round
  with top registers at 558.6 to 654.6 ps in placement estimates (t8: 564.0
  to 663.3 ps), where the highest is the rule table's clock pin, which
  routed at 563.6 ps in t8.
- ECO stage. After detailed routing the top goes through the same ECO stage
  as the slice.

==============================  ==========  ==========  ========
stage (flow's own readings)     WNS ps      TNS ps      hold ps
==============================  ==========  ==========  ========
placement                       -0.8        -8.5        +5.8
clock tree and repair           +0.1        0           +5.0
global route, after repair      -51.0       -777.0      +5.0
routed, before the ECO          -36.6       -4008.9     -14.8
after the ECO                   +1.6        0           +4.0
==============================  ==========  ==========  ========

The tree stage added 1,852 hold buffers (939 in t8) and global routing 142.
The slices' pins came 351.5 to 367.1 ps after the clock pin in placement
estimates, against their window of 330 to 355 ps (t8: 349.0 to 357.5 ps),
so the slices' registers run later against the top's than in t8; the
balance could not take that back without making top registers early.
Detailed routing took 80 minutes on 8 threads with 0 violations.

The routed worst path before the ECO ran from ``result_ready`` into the
result queue's slot registers: an OAI21x1 driving 10 loads at 195 ps of slew
behind a hold buffer, captured on the ``pipeline_clk_regs`` branch 70 ps
before the mean arrival that the port's budget counts from. The ECO sized 21
cells up and swapped 51 to SLVT (setup -36.6 to +10.0 ps in its estimate),
added 374 hold buffers and 5 slew buffers, and took the wires off 618 nets and routed them again in 37
minutes on 8 threads with 0 violations. After extraction it read setup
+1.6 ps, hold +4.0 ps at FF and 7 slew misses up to 350 ps (five gate inputs
in ``u_result_queue``, one output in ``u_rule_check`` and one in
``u_ring_node``), where t8 had 179.

The whole sign-off run of t9 (signoff 1.6d, 11 jobs, ``--record``, from
``make -o build/signoff/status/mrg_slice build/signoff/status/mrg_top``, with
the views of s13) took 115 minutes beside the project's own checks::

  OPEN  electrical   11 of 13 items passed, 3452 s
          fail slew/func/SS: 7 pins over; worst u_result_queue/_2624_/A1 0.3498 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed, 3452 s
          fail setup/func/SS: -0.010357 ns (at least 0), result_ready to u_result_queue/slot[0][14]$_SDFFCE_PN0P_/D; 37 of 12786 endpoints miss, by 0.1478 ns in all
  SIGNOFF FAIL mrg_top (not signed off): 27 passed; failed: slack; open: electrical

=============================  ==========================  ==========================
item                           t8                          t9
=============================  ==========================  ==========================
setup at SS                    -27.5 ps, 97 endpoints      -10.4 ps, 37 endpoints
hold at FF                     -11.7 ps, 119 endpoints     +4.0 ps
clock-pin slew at TT           37.0 ps                     47.8 ps
port-register skew at SS       passes                      28.5 ps (44.5 ps allowed)
slew at SS                     0.67 ns at 178 pins         0.350 ns at 7 pins
static IR drop                 0.82%                       0.82%
crossings                      tool: row                   passes
levels                         open (slice open)           passes
=============================  ==========================  ==========================

The slack row had been taken out of ``signoff/pending`` before the run from
the ECO stage's reading (+1.6 ps), so the miss fails the run rather than
leaving it open. The ECO stage and sign-off agreed on s13 to 0.01 ps, but not
here: sign-off starts ``result_ready``'s 445 ps budget at 534 ps after the
clock, the ECO stage at its reference register, 522 ps. That register is
picked by the SDC from the clock arrivals when the SDC is read, and the ECO
stage reads the SDC before it has the extracted parasitics. Reading the SDC
again once the parasitics are in is the likely cure; it was not tried, since
it reruns both ECO stages. The path itself is the result queue's pop logic
behind ``result_ready``, which the ECO sized up. DRC, LVS, routing, macros,
grid, IR drop, clocks, crossings, levels, power, equivalence, the RTL match
and the gate-level runs pass.

Flat figures of s13 under t9 (``make flat-timing``, ``make clock-insertion``,
``make idle-power``):

=============================  ==========================  ==========================
item                           s11 with t8                 s13 with t9
=============================  ==========================  ==========================
func SS setup                  -27.1 ps                    -13.2 ps (``result_ready``)
hold at FF                     -11.7 ps                    +3.7 ps
slice ports                    one hold miss (-3.9 ps)     all meet, least 2.8 ps setup
clock insertion at SS          607.6 ps                    571.9 ps (595 ps allowed)
clock skew at SS               118.9 ps                    90.7 ps (100 ps allowed)
idle power, design             15.7%                       14.9% (15% allowed)
top's own idle cells           2.03 mW                     1.59 mW
=============================  ==========================  ==========================

The top's own idle power fell by 0.44 mW with the smaller delay buffers; each
slice takes 1.40 to 1.46 mW idle, as before. The idle check first stopped on
this run because OpenSTA's VCD reader failed on the bench's real variables
(``stoll``); they are no design nets and are now taken out of the trace.

t10: t9's routing through the ECO stage as sign-off times it
-------------------------------------------------------------

The cause of t9's setup miss was read in a session on t9's final database:
with the SDC read before the SPEF, the SDC picks
``g_link[0].u_link_rx/g_entry[5].stored[35]`` as the register nearest the
mean clock arrival and ``result_ready`` reads +1.58 ps; read after it, the
pick is ``g_entry[0].stored[61]`` and the path reads -10.94 ps, as in
sign-off (-10.4 ps). The ECO stage now extracts and reads the parasitics
before it reads the SDC (the slice run record, s14 to s16). Two trials on
t9's routed database, with s13's views, the SDC read after the SPEF and one
repair pass each, tell the margins apart:

=============================  ==========================  ==========================
trial (stage's own readings)   setup margin 10 ps          setup margin 20 ps
=============================  ==========================  ==========================
setup before the ECO           -49.1 ps                    -49.1 ps
setup repair (estimate)        +10.1 ps, 129 cells         +19.4 ps, 336 cells
setup, routed                  +1.10 ps                    +12.46 ps
hold at FF, routed             +4.02 ps                    +4.18 ps
slew misses, routed            7                           7
=============================  ==========================  ==========================

Both left the same 7 slew misses as t9. The design repair had buffered the
net from ``u_rule_check/_1598_`` (an INVx1) to five result-queue gates and
sized ``u_ring_node/_1014_`` up, judged from placement estimates, and once
routed they were still 9% and 4% over the limit. The design repair now takes
a slew margin (``SLEW_MARGIN``, 20% at the top) and runs again after the
setup repair.

t10 is t9's routed database (stages 1 to 12 of t9, built on s13's views)
taken through the new ECO stage with s16's views, on 8 threads, with a
setup margin of 20 ps for both repairs and the slew margin. It was started
by hand with make's settings, because make, seeing s16's new views, would
build the top again from its floorplan (about two and a half hours); the
top's stamps were left as they were, so the next make does that. The stage
found 40 slew misses with the margin (47 buffers in 29 nets, 14 cells
sized), sized 337 cells for setup (91 up, 246 to a faster flavour) from
-49.1 to +19.4 ps in its estimate, added 379 hold buffers, and took the
wires off 1,035 nets and 116 more along split pins, then routed them again
with 0 violations; 55 minutes in all.

==============================  ==========  ==========  ========  ==========
stage (flow's own readings)     WNS ps      TNS ps      hold ps   slew misses
==============================  ==========  ==========  ========  ==========
routed, before the ECO          -49.1       -5237.3     -12.1     20
after the ECO                   +8.4        0           +3.8      0
==============================  ==========  ==========  ========  ==========

The setup figure before the ECO is t9's routing read from the mean
register, 12.6 ps worse than t9's stage read it (-36.6 ps).

The whole sign-off run of t10 (signoff 1.6d, 11 jobs, ``--record``, from
``make -o build/signoff/status/mrg_slice -o build/mrg_top/final.odb -o
build/mrg_top/final.gds build/signoff/status/mrg_top``, with s16's views,
after the slice's own run had passed), with ``signoff/pending`` empty::

  PASS  electrical   13 of 13 items passed, 2810 s
  PASS  slack        36 of 36 items passed, 2810 s
  PASS  clocks       16 of 16 items passed, 5581 s
  PASS  routing      6 of 6 items passed, 6216 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS mrg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==========================  ==========================
item (sign-off)                t9                          t10
=============================  ==========================  ==========================
setup at SS                    -10.4 ps, 37 endpoints      +8.4 ps
hold at FF                     +4.0 ps                     +3.8 ps
slew at SS                     0.350 ns at 7 pins          none over 0.32 ns
clock-pin slew at TT           47.8 ps                     47.8 ps
port-register skew at SS       28.5 ps (44.5 ps allowed)   29.0 ps
static IR drop                 0.82%                       0.83%
DRC, LVS, routing              pass, 0 router violations   pass, 0 router violations
levels                         passes                      passes
mutants caught                 26 of 30, 19 of 20          26 of 30, 19 of 20
=============================  ==========================  ==========================

The stage and sign-off now agree: +8.40 and +8.40 ps of setup at SS, +3.78
and +3.78 ps of hold at FF. The run took about 105 minutes beside the project's
own checks and the hand-off.

The project's own checks on s16 and t10 (``make -k own-checks``, then
``make idle-power`` again with six digits in the power report) all pass:

=============================  ==========================  ==========================
item                           s13 with t9                 s16 with t10
=============================  ==========================  ==========================
flat func SS setup             -13.2 ps, ``result_ready``  +4.1 ps, ``lane_event[49]``
                                                           into ``u_slice3``
flat hold at FF                +3.7 ps                     +3.8 ps
slice ports                    all meet, least 2.8 ps      all meet, least 4.1 ps
                               setup                       setup, 11.5 ps hold
clock insertion at SS          571.9 ps                    573.3 ps (595 ps allowed)
clock skew at SS               90.7 ps                     92.3 ps (100 ps allowed)
SLVT share, design             23.0%                       23.6% (28% allowed)
idle power, design             14.9%                       14.99% (15% allowed)
scan shift                     9 and 14 chains pass        9 and 14 chains pass
lane port to bank write        21 cycles                   21 cycles (24 allowed)
=============================  ==========================  ==========================

Idle power is 7.375 mW idle against 49.190 mW of full load. The check first
read the power report at its default three digits, which left each scope's
workload figure 0.05 mW coarse and the share uncertain by up to 0.1 of a
point at the limit; it now reads six. The top's own cells take 1.594 mW
idle (t9: 1.59 mW at three digits), each slice 1.412 to 1.466 mW.
``make handoff-check`` on s16 and t10: the flat netlist and its parasitics
time exactly as the levels' own files (setup +4.06 ps at SS, hold +3.78 ps at
FF), and the Liberty check fails as before, on the early and late derate
split that the views do not carry (the integration notes).

t11: the top built by make on s16's views
-----------------------------------------

t11 is the build that ``make`` gives at this flow and 8 threads. The stages
from the floorplan to detailed routing were built by ``make NUM_CORES=8
build/mrg_top/12_detail_route.odb`` on s16's views, in about two hours (the
global-route stage read -51.3 ps after its repair, t9 -51.0 ps, and the
router ended with 0 violations). ``make NUM_CORES=8 TOP_SIGNOFF_CORES=6 -j2
-k signoff`` in the same checkout then ran the ECO stage, the final stage,
the slice's and the top's sign-off runs with ``--record``, the own checks and
the hand-off, with no target kept by hand.

The ECO stage read what t10's had read, before and after its repairs, and
made the same changes (47 slew buffers in 29 nets, 337 cells sized, 379 hold
buffers) in 44 minutes:

=============================  ==========  ==========
stage (flow's own readings)    t10         t11
=============================  ==========  ==========
setup at SS before the ECO     -49.13 ps   -49.13 ps
hold at FF before the ECO      -12.10 ps   -12.10 ps
setup at SS after the ECO      +8.40 ps    +8.40 ps
hold at FF after the ECO       +3.78 ps    +3.78 ps
=============================  ==========  ==========

The final DEF, netlist and SPEF of t11 equal t10's once their date lines
are left out, so t10's routed picture shows t11 too. The GDS files differ
in 1,458 bytes, all of them in the date fields of the library and structure
records (we compared them record by record, with a script outside the
repository). The sign-off run (6 jobs)
ended::

  PASS  routing      6 of 6 items passed, 7449 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS mrg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the slice's run before it ended SIGNOFF PASS with 28 checks on s16. Both
runs wrote the same figures to ``runs/signoff.csv`` as s16's and t10's
(setup +8.396 ps and hold +3.777 ps at the top, +6.92 and +2.42 ps in the
slice), so the file is unchanged.

The own checks in the same ``make signoff`` all passed, with t10's figures:
flat functional setup +4.1 ps at SS (``lane_event[49]`` into ``u_slice3``)
and hold +3.8 ps at FF, with every slice port met and the slice-port table
equal to t10's line for line; flat clock insertion 573.3 ps and skew 92.3 ps
at SS; SLVT 23.6% of the design's cells; idle power 14.99% (7.375 of 49.190
mW); scan shift through 9 and 14 chains; 21 cycles from a lane port to the
bank write. ``make handoff-check`` afterwards gave the same figures as on
t10: the flat netlist and its parasitics time as the levels' own files
(+4.06 ps setup at SS, +3.78 ps hold at FF), and the Liberty check fails on
15 of 17 top figures and 8 of 12 slice figures (the integration notes).

t12: the top on s17's views
---------------------------

t12 is the top built by ``make`` from its floorplan on the views of s17
(the slice run record), with the global route stage reading the SDC again
on its own wire estimates, on 8 threads. Global routing read -16.5 ps
(TNS -23.6 ps) after its repair, against -51.3 ps (TNS -778.3 ps) in t11,
and the router ended with 0 violations. The ECO stage read -36.41 ps of
setup (TNS -1983.6 ps) and -11.86 ps of hold at FF before its repairs
(t11: -49.13 ps and -12.10 ps), added 48 slew buffers, sized 156 cells and
added 353 hold buffers, and after its route read setup +9.68 ps but hold
-4.35 ps at FF. The sign-off run agreed::

  FAIL  slack        35 of 36 items passed
  SIGNOFF FAIL mrg_top: 28 passed, 1 failed

with ``hold/func/FF`` and ``hold/shift/FF`` at -4.347 ps on three
endpoints, all in ``g_link[0].u_link_rx``: ``landing_event[42]`` into
``hop_event[42]`` (-4.35 ps), ``hop_event[58]`` (-0.52 ps) and
``hop_event[52]`` (-0.05 ps). The path is one NOR2 from a register on the
landing gate's branch (297.0 ps at FF) to one on the hop gate's branch
(367.2 ps), which runs through eight of the balance's delay buffers, so
each such path needs about 70 ps of data delay at FF.

The ECO had not touched the path. Read on the stage's own databases and
extractions, the startpoint's net ``_0188_`` (from ``landing_event[42]``'s
QN to ``hop_event[42]``'s NOR2 and ``landing_event[45]``'s SI) keeps its
sinks, its cells' locations and its 26 wire segments through the ECO, yet
its capacitance fell from 9.50 to 7.05 fF: before the ECO it had 3.04 fF of
coupling to one neighbour and 2.67 fF to another (8.15 fF in all to other
nets), after it 0.49 fF to the first and none to the second, since the ECO
had rerouted both. With less load the clock-to-output fell from 46.45 to
43.04 ps and the NOR2 from 25.56 to 20.72 ps, and the path's slack went from
+5.37 ps, just over the 5 ps margin, to -4.35 ps. The ECO's repairs are
judged with the coupling extracted before them, so a change can only be
seen on the nets beside it once it is routed and extracted.

A trial of the same ECO with a 15 ps hold margin (4 threads, outside make)
added 1,871 hold buffers and ended at hold +1.06 ps at FF and setup +9.02
ps: the routing of its own changes again took about 14 ps from the margin
somewhere, and five times the buffers cost idle power.

t13: hold passes after the ECO
------------------------------

t13 is t12 taken on from its ECO stage's database by ``make`` in the same
build, on 8 threads; every stage before it kept its stamp and its database.
The first fix tried was the ECO script itself once more on its own routed
result, with setup and slew margins of zero, so that it would repair only
the hold endpoints under its margin. Its design repair stopped at once::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_link\[1\].u_link_rx/_3134_/Y' and net 'g_link\[1\].u_link_rx/_1619_' at grid (241965, 88065): found route to 1 pins, expected 10

as s15's second repair round had: the first route leaves the global routes
of some nets incomplete for the next incremental route. The hold pass
(``flow/common/hold_eco.tcl``) therefore runs the hold repair alone, on the
ECO's routed and extracted result, to the same 5 ps margin with 20 ps of
setup kept, then routes its changes as the ECO does and extracts again. Its
steps are the ECO's, as procedures in ``flow/common/eco_steps.tcl``.

=============================  ==========================  ==========================
stage (own readings, FF hold)  first hold pass             second hold pass
=============================  ==========================  ==========================
hold before                    -4.35 ps                    -0.48 ps
endpoints repaired             24 (24 buffers)             3 (3 buffers)
nets rerouted                  48 touched, 107 along       6 touched, 106 along
                               split pins                  split pins
hold after                     -0.48 ps                    +5.05 ps
setup at SS after              +9.68 ps                    +9.69 ps
routing violations             0                           0
time                           38 min                      35 min
=============================  ==========================  ==========================

After the first pass, ``hop_event[34]``, which had read more than 5 ps and
was not repaired, read -0.48 ps: the same bundle of landing-to-hop paths in
``g_link[0]``'s receiver, whose nets sit beside the nets that the pass had
buffered. Every pass also routes again about 106 nets whose wires run along
their own pins across a gcell line (the ECO stage's guard against
DRT-1231), spread over the whole top, 8 of them in ``g_link[0]``'s
receiver, so each pass disturbs some coupling beyond its own changes.

The first pass put 9 of its 24 buffers in ``g_link[0]``'s receiver and 15
at the top level; the second put its 3 in that receiver. After the second
pass no hold endpoint is under the margin at either corner, and setup is
unchanged.

A trial of the first pass with that guard limited to pins within 10 gcells
of the touched nets (8 threads, outside make, on the same input) routed 25
such nets again instead of 107, left the router 205 faults after its first
pass instead of 563 and routed in 28 minutes instead of 31, but ended at
the same -0.48 ps at FF. The endpoint that the pass uncovers is therefore
the work of its own changes beside the bundle, not of the guard, and
the guard stays as it is.

The make run then built t13's final stage and GDS from the second pass's
database and ran the top's whole sign-off run (signoff 1.6d, 12 jobs,
``--record``), after the slice's own run on s17 had passed again::

  PASS  slack        36 of 36 items passed, 2305 s
  PASS  clocks       16 of 16 items passed, 5260 s
  PASS  routing      6 of 6 items passed, 6260 s
  SIGNOFF PASS mrg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==========================  ==========================
item (sign-off)                t11                         t13
=============================  ==========================  ==========================
setup at SS                    +8.4 ps                     +9.7 ps
hold at FF                     +3.8 ps                     +3.7 ps, ``scan_in[11]``
                                                           into ``g_link[0]``'s
                                                           ``hop_event[14]``
clock-pin slew at TT           47.8 ps                     49.3 ps
port-register skew at SS       29.0 ps (44.5 ps allowed)   29.3 ps
static IR drop                 0.83%                       0.83%
cell area, utilization         4,254 um2, 45.4%            4,256 um2, 45.4%
DRC, LVS, routing              pass, 0 router violations   pass, 0 router violations
=============================  ==========================  ==========================

The stage and sign-off agree on setup (+9.69 ps both). On hold the second
pass read +5.05 ps and sign-off +3.7 ps, on the path from the port
``scan_in[11]`` to the scan input of ``hop_event[14]``, not on a
landing-to-hop path; why the two differ on that port path has not been
read.

The own checks in the same make run all passed on s17 and t13: flat
functional setup +5.2 ps at SS (``lane_valid[6]`` into ``u_slice1``) and
hold +3.8 ps at FF, with every slice port met (least setup 5.2 ps, least
hold 13.8 ps); flat clock insertion 570.3 ps and skew 88.9 ps at SS (595
and 100 ps allowed); SLVT 23.8% of the slice's cells, 22.7% of the top's,
23.6% of the design's (28% allowed); idle power 11.73% in the slice and
14.93% over the design (7.388 of 49.488 mW; 15% allowed); scan shift
through 9 and 14 chains; 21 cycles from a lane port to the bank write.

``make handoff-check`` afterwards in the same build passed: the hand-off's
flat netlist and parasitics time as the levels' own files (setup +5.2 ps
at SS, hold +3.8 ps at FF), and the Liberty views, with their derate split,
are within 5 ps of the layout at all 12 slice and 17 top figures.

t14: the top on slice views with the derate split
-------------------------------------------------

The flow's own slice views had no early and late derate split, so every
stage of the top and its sign-off read the paths into the slices
optimistic. The hand-off views carried the split, but the top was not built
on them. The split now belongs to the slice's make rules: each corner's
view is written under ``build/mrg_slice/views/``, every port is timed with
the derates through that view in a wrapper and through the slice's routed
layout, and each arc is raised by the difference. Every top stage, the
top's sign-off and the top's own hand-off views read the split views. On
s17 they raise the input checks by 5.7 to 27.2 ps of setup at SS and 4.7
to 12.5 ps of hold at FF, leave the clock-tree arcs as written, and equal
the hand-off views of s17 byte for byte.

t14 is the top built again from its floorplan on those views, on s17, by
``make NUM_CORES=12 TOP_SIGNOFF_CORES=14 -j2 -k signoff`` in a copy of the
t13 build. The slice's ECO stage ran first, since its script is now built
from the steps that the hold pass shares, and gave a database byte for byte
equal to s17's (the final stage too, the SPEF apart from its date line).
The first make run was stopped in global routing to take the ring clock's
balance into the tree stage, and a second one continued from the tree
stage, so the stages up to placement are those of the first run. The tree
stage now also estimates every net before it reads the SDC again.

=============================  ==========================  ==========================
stage (flow's own figures)     t13 (raw views)             t14 (split views)
=============================  ==========================  ==========================
placement                      -0.8 ps, TNS -8.5 ps        -0.8 ps, TNS -8.5 ps
tree                           +0.1 ps, hold +4.9 ps       +0.1 ps, hold +4.9 ps
global route, after repair     -16.5 ps, TNS -23.6 ps      -20.1 ps, TNS -192.4 ps
ECO, before                    -36.4 ps, hold -11.9 ps     -18.1 ps, hold -12.9 ps
ECO, after                     +9.7 ps, hold -4.35 ps      +12.3 ps, hold -0.53 ps
=============================  ==========================  ==========================

With the split views the lane inputs of the slices enter the top's worst
paths at global route (``u_slice2/lane_valid[6]`` at -8.8 ps, behind the
``scan_out`` ports), and the ECO repairs them with the rest: 394 cells
added, 347 of them hold buffers. Detailed routing took 57 minutes on 12
threads and ended with no violation.

The ring clock's balance (the top floorplan notes) laid the two slice ring
branches out straight, removed the repeater ``wire2789``, moved two leaf
splits of the ring registers one level up and trimmed one delay buffer. In
the stage's estimates at SS the top's ring registers then span 334.6 to
419.7 ps (``report_clock_latency``, skew 85.1 ps with the derated early
minimum against the late maximum), against 268.7 to 430.6 ps on t13. The
flat figure needs the final databases and has not been read on t14.

The first make run's hold stage ran its passes under the rule of that
time, which judged each pass on its input only, so the result of the last
allowed pass was never judged:

=====  ===============  ==============================
pass   buffers added    hold at FF after its routing
=====  ===============  ==============================
1      21               +2.46 ps
2      1                +3.59 ps
3      2                +4.72 ps
=====  ===============  ==============================

Each pass gains about 1.1 ps on the same bundle of landing-to-hop paths in
``g_link[0]``'s receiver, because routing its one or two buffers shifts
the coupling of the neighbouring nets, so a 5 ps margin is reached only
step by step. Setup stayed at +12.2 ps. That run was stopped in its fourth
pass. The stage now judges each pass on its extracted result and stops at
the first one with nothing under the margin, with six passes at most, and
make was run again on that rule, from the ECO's result.

``make clock-insertion`` now holds ``ring_clk`` to the bounds of ``clk``.
Run on t13's layout (s17 and t13, SS), it fails on the ring clock, as it
should::

  ring_clk SS: 530 registers, insertion 420.3 ps at u_ring_node/ring_out[0]$_SDFF_PN0_/CLK, earliest 300.4 ps at u_slice1/u_ring_node/packet[31]$_SDFFE_PN0P_/CLK, skew 120.0 ps
    top        106 registers, 345.2 to 420.3 ps
    u_slice0   106 registers, 384.3 to 391.4 ps
    u_slice1   106 registers, 300.4 to 307.4 ps
    u_slice2   106 registers, 343.7 to 350.8 ps
    u_slice3   106 registers, 408.1 to 415.2 ps
  FAIL: ring_clk skew 120.0 ps over 100 ps

On t13's layout the top timed through the split views reads the lane inputs
of the slices 5 to 11 ps optimistic for setup against flat timing, where
the views without the split read them 32 to 38 ps optimistic
(``slice_ports_views_t13.rst``, written by ``make slice-port-slack``); the
integration notes say where the rest comes from. The same table on t14
needs its final databases.

t15 and t16: a register moved to a slice leaf
---------------------------------------------

t15 is the top on s19 (the README's figures of that run). t16 is the top
on s20, from the same make run as s20 (floorplan 18:11, final database
19:32). Its ECO stage ended at +6.84 ps of setup at SS and +2.63 ps of
hold at FF, and its first hold pass found nothing under the 2 ps clean
margin and wrote the database unchanged.

Flat timing on s20 and t16 passed (functional SS WNS +7.4 ps, hold +2.9
ps at FF; shift mode passes), but the clock insertion check failed::

  clk SS: 23777 registers, insertion 596.7 ps at g_link[1].u_link_rx/hop_valid$_SDFF_PN0_/CLK, earliest 293.0 ps at g_link[1].u_link_rx/event_landed$_SDFF_PN0_/CLK, skew 303.6 ps
  FAIL: clk insertion 596.7 ps over 595 ps
  FAIL: clk skew 303.6 ps over 100 ps

The tree stage's log shows where the early registers came from. Its
second balance round moved six late registers to a nearer leaf, and the
next round read five of the top's registers early::

  balance round 2: 1 delay buffers removed, 6 late pins moved, 2 leaves repaired
  clk window before: top registers 345.7 to 661.8 ps, slice pins 342.2 to 356.1 ps, 5 early, 9 late of 4875

A leaf qualified as a target when every sink on it lay inside its own
window. A leaf of slice clock pins lies inside the slice window (330 to
355 ps), about 220 ps before the top's (560 to 625 ps), so registers of
``g_link[1]``'s receiver joined one. On t15 the moves had found leaves of
top registers. The balance now takes a leaf only where its sinks lie
inside the moved register's own window (commit ``ef5c302``); t17 below is
the top built on that change. The other own checks
on s20 and t16: SLVT share 24.0% (slice 24.2%, top 23.1%), idle power
14.54% of full load (7.114 of 48.927 mW), scan shift through all chains,
latency 21 cycles to the bank write.

t17: the balance inside each register's window
----------------------------------------------

t17 is the top on s20 from t16's placement (the stages up to placement
kept by their stamps in a build copied from t16's), with the tree stage's
balance taking a leaf only inside the moved register's own window. The
tree stage's log::

  balance round 2: 1 delay buffers removed, 3 late pins moved, 3 leaves repaired
  clk window before: top registers 559.9 to 655.9 ps, slice pins 337.1 to 356.1 ps, 1 early, 7 late of 4875
  balance round 5: 0 delay buffers removed, 0 late pins moved, 0 leaves repaired

Four registers stay late on the estimate, with no leaf inside their
window within 40 um (``g_link[1]``'s ``hop_valid``, the core reset
synchronizer), and none is moved early. The ECO stage read -22.3 ps of
setup and -11.9 ps of hold before its repairs and +12.6 ps and +2.3 ps at
FF after them; the first hold pass found nothing under its 2 ps clean
margin. Sign-off: SIGNOFF PASS with 29 checks, setup +12.6 ps at SS, hold
+2.3 ps at FF, clock-pin slew 51.3 ps at TT, port skew 26.6 ps at SS
(within 44.5 ps of the mean), IR drop 0.82%.

Timed flat with s20 (``make flat-timing``): functional WNS +12.3 ps at SS
(``lane_valid[3]`` into ``u_slice1``), hold +2.3 ps at FF, shift mode
passes. The clock insertion check::

  clk SS: 23777 registers, insertion 566.2 ps at g_link[3].u_link_rx/event_landed$_SDFF_PN0_/CLK, earliest 478.6 ps at u_result_queue/g_bank[3].u_bank/u_mem/clk, skew 87.6 ps
    top       4869 registers, 478.6 to 566.2 ps
    u_slice0  4727 registers, 494.6 to 553.7 ps
    u_slice1  4727 registers, 486.4 to 545.5 ps
    u_slice2  4727 registers, 504.2 to 563.3 ps
    u_slice3  4727 registers, 501.0 to 560.1 ps
  ring_clk SS: 530 registers, insertion 355.6 ps at u_slice0/u_ring_node/ring_out[8]$_SDFF_PN0_/CLK, earliest 304.9 ps at u_ring_node/ring_out[1]$_SDFF_PN0_/CLK, skew 50.7 ps

SLVT share 24.1% (slice 24.2%, top 23.7%), idle power 14.55% of full load
(7.114 of 48.905 mW), scan shift through all chains and 21 cycles from
lane port to bank write passed too. The per-port flat table of this run
is kept as ``flat_slice_ports_t17.tsv``, which the budget table now reads.
