Integration notes
=================

These notes are for the chip team that places ``mrg_top`` beside the matcher
array and the result writer. Port tables, the register map and reset behaviour
are in the interface note.

Clocks
------

* ``clk`` runs at 889 ps. It enters on the west edge below the slice row. Inside
  ``mrg_top`` the tree is built from the pin, so the chip tree ends at the pin
  and sees one load.
* ``ring_clk`` runs at 4 ns and has no phase relation to ``clk``. Every path
  between the two is a two-flop synchronizer or data held stable behind one,
  bounded by ``set_max_delay`` in the constraints.
* In scan shift both clocks run at 10 ns with ``scan_en`` high.


The top's Liberty gives the insertion delay from each clock pin to the
registers, without derates:

============  ======  ==============  ==============  =============
clock pin     corner  earliest (ps)   latest (ps)     pin load (fF)
============  ======  ==============  ==============  =============
``clk``       SS      425 (rise)      523 (rise)      4.2
``clk``       FF      281 (rise)      360 (rise)
``ring_clk``  SS      186 (rise)      374 (rise)      6.5
``ring_clk``  FF      128 (rise)      264 (rise)
============  ======  ==============  ==============  =============

These are the views of run t11 on s16. With the 5% derates, flat timing of
s16 and t11 puts the latest register 573.3 ps after the ``clk`` pin at SS and
the earliest 480.9 ps (the specification's limits are 595 ps and 100 ps of
skew).
The chip's tree must balance against these figures at the ``clk`` pin.

Resets
------

* ``rst_n`` and ``ring_rst_n`` may be asserted and released at any time and in
  any order. They are synchronized inside each level.
* The matcher lanes must be reset by the same ``rst_n`` as ``mrg_top``, and must
  not send before their first credit.
* ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ring_rst_n`` for
  at least 12 ``ring_clk`` cycles, with both clocks running.
* The rule table and the counts are not reset. Software fills the rule table and
  clears the counts (register INIT) after power-up and before traffic.


Both reset pins are asynchronous. Inside ``mrg_top``, ``rst_n`` reaches the
first flop of every core reset synchronizer, the top's and each slice's,
within one ``clk`` period (889 ps) of the pin, and ``ring_rst_n`` every ring
reset synchronizer within 4000 ps. The SDC bounds these paths from the pin
with ``set_max_delay`` and has no hold check on them. The chip therefore
needs no timing relation between a reset edge and either clock at the pin.
It must only keep the minimum lengths above, counted at the pin.

Port timing
-----------

=====================  ==========================================  =========
ports                  budget outside ``mrg_top``                  clock
=====================  ==========================================  =========
``lane_*`` in          400 ps after the clock at the pin           ``clk``
``lane_credit`` out    400 ps before the next edge                 ``clk``
``result_ready`` in    445 ps after the clock                      ``clk``
``result_*`` out       355 ps before the next edge                 ``clk``
``ring_*``             1.6 ns each way                             ``ring_clk``
=====================  ==========================================  =========


Every budget counts from the mean clock arrival at the top's registers,
which the hand-off SDC names as a reference register clock pin. Every
``-min`` is 0. The lane inputs pass the slice's parity check before their
first register, and ``result_ready`` the result queue's pop logic, so these
inputs do not go straight to a register. Every output comes from a
register.

The scan ports are timed in functional mode for the flow's view of the
chains:

=======================================  ====================  =========
ports                                    budget outside         clock
=======================================  ====================  =========
``scan_in`` chains 0 to 7, 9 to 12       400 ps                ``clk``
``scan_out`` chains 0 to 7, 9 to 12      50 ps                 ``clk``
``scan_in[8]``, ``scan_in[13]``,         1.6 ns                ``ring_clk``
``scan_out[8]``, ``scan_out[13]``
``scan_en``                              300 ps                ``clk``
=======================================  ====================  =========

In shift mode every port has 4000 ps outside on either side, and both clocks
run at 10 ns. The tester samples ``scan_out`` only in shift mode.

``write_timing_model`` leaves the derates out of the view it writes. The
level above applies its own derate to the view's clock-to-output arcs,
which are cell delays, but not to its setup and hold arcs, so the split of
the 5% early and late derates over the clock tree inside each level is
lost. The hand-off views carry it. Every port is timed with the derates at
the view's corner, once through the written model and once through the
routed layout (``mrg_top`` flat), and each arc is raised by the difference
(``scripts/handoff_liberty_pad.py``). A view that is more pessimistic than
the layout is left as written. On s16 and t11 the arcs were raised by:

=========  ======  ==============  ==============  ====================
level      corner  setup (ps)      hold (ps)       clock-to-output (ps)
=========  ======  ==============  ==============  ====================
mrg_top    SS      34.0 to 103.0   15.9 to 45.7    0 to 24.9
mrg_top    TT      25.5 to 76.9    12.6 to 34.8    0 to 18.7
mrg_top    FF      21.0 to 69.5    12.1 to 27.3    0 to 15.0
mrg_slice  SS      6.1 to 47.0     7.3 to 21.2     0.2 to 1.5
mrg_slice  TT      4.5 to 33.6     5.5 to 15.7     0.2 to 1.4
mrg_slice  FF      3.7 to 26.3     4.5 to 12.5     0.2 to 1.2
=========  ======  ==============  ==============  ====================

The largest setup figures are on ``rst_n``, ``scan_en`` and ``ring_in``,
whose paths are the longest. The arcs of the ring-clock scan ports
(``scan_in[8]``, ``scan_in[13]``, ``scan_out[8]``, ``scan_out[13]``) and
``scan_en``'s arc from ``ring_clk`` are kept as written, because each port
is timed against the clock of its name. Most clock-to-output arcs needed
under 1.5 ps. The top's outputs that leave a slice (``lane_credit``,
``ring_out``) needed up to 24.9 ps, and timed without any derate they still
differ by 7.5 and 23.3 ps, since the slice's view does not see the slew of
the clock at the slice's pin inside the top.

``make handoff-liberty-check`` times a few ports through each view and
through the layout, with the derates, and passes on s16 and t11 (every
figure equal to the layout's to 0.1 ps). It uses the
same timing as the derate split, so it shows that the split was written
into the right arcs, not that the model is right. With ``DERATE_PCT=0`` it
times the views as written without derates. The slice's view then agrees
within 0.8 ps, and the top's within 3.1 ps at its inputs, but the check
fails on the three outputs that leave a slice (7.5 to 23.3 ps), as above.

The slice's views that the top is built and signed off with now carry the
same split, written by the slice's own make rules from the slice alone
(its netlist and SPEF), and the hand-off copies them. t13, the last top
signed off, was built on views without it, and its sign-off read the lane
inputs of the slices 32 to 38 ps optimistic for setup at SS and up to 9 ps
for hold at FF against flat timing (``make slice-port-slack``). Timed
through the split views, the same layout reads them 5 to 11 ps optimistic
for setup and 2 to 8 ps pessimistic for hold. About 7 ps of that is the
budget register: flat timing takes the mean clock arrival over the slices'
registers too, the top through the views over its own. The ring and scan
hops between slices stay up to 79 ps optimistic for setup, because the
views cannot see the slew of those long unbuffered nets, and the reset
pins as the constraints note says, all with over 150 ps to spare. Until
a top built on the split views is signed off (t14), flat timing, which
passes at every slice port, is the reference at the slice inputs.

Ring
----

The ring controller sends one request packet at a time and waits for the
response (or for its request to come back unclaimed) before the next. The top's
node is hop 0 and the slices are hops 1 to 4, ``u_slice0`` first.

Outline and pins
----------------

=============  ===================  ========================================
block          die                  supply pins
=============  ===================  ========================================
``mrg_top``    575.91 x 174.42 um   M9, 53 straps each of VDD and VSS
``mrg_slice``  128.52 x 64.26 um    M6, 11 straps of VDD and 12 of VSS
=============  ===================  ========================================

The abstract of ``mrg_top`` blocks M1 to M9 from the west edge to
x = 574.9 um, so nothing of the chip routes over it. Every signal pin is 0.24 um long at the die
edge and 24 nm wide, on the tracks of its layer.

===============================  ======  =====  ==============================
pins                             edge    layer  place
===============================  ======  =====  ==============================
``lane_valid``, ``lane_event``,  north   M5     x = 2.5 to 543.3 um, each lane
``lane_credit``                                 straight above its slice pin,
                                                lane 0 at the west
``result_ready``,                south   M5     x = 452.7 to 462.1 um, at
``result_valid``,                               0.144 um, between the second
``result_event``                                and third result banks
``clk``, ``rst_n``, ring,        west    M4     y = 48.2 to 60.7 um, at
scan ports                                      0.24 um, ``clk`` at 51.84 um
===============================  ======  =====  ==============================

The lane pins keep the matcher array's lane order, and each lane's 66 pins
lie together. The slices sit in a row under the north edge, ``u_slice0`` at
the west, and the rule table at the east end.

Power
-----


The supply pins of ``mrg_top`` are its M9 straps, 1.6 um wide, running the
whole height of the core (y = 2.15 to 172.27 um), one VDD and one VSS strap
in every 10.8 um from x = 8.5 um to 574.9 um. Under them lies an M8 mesh at
5.4 um and M7 straps at 10.8 um, and 5.4 um over the slices, the register
files and the result banks. The abstract blocks M9 around the straps, so
the chip's grid joins them from above, through V9. It must reach every M9
strap, because sign-off feeds each rail over all of them.

The static IR-drop limit of 2% per rail covers the merger from its M9 pins
to every cell. It is shared: 0.5% inside each slice, counted from the
slice's M6 pins, and 1.5% in the top, counted from the M9 pins to the
slice pins and the top's own cells. The drop of the chip's grid up to the
M9 pins is outside this limit.

=========  =====  ========  ======
level      share  measured  run
=========  =====  ========  ======
mrg_slice  0.5%   0.386%    s16
mrg_top    1.5%   0.83%     t11
=========  =====  ========  ======

Both figures are sign-off's, on the currents of its workloads, with 4 mW for
each 128x64 register file, 5 mW for each 256x64 bank and 8 mW for the rule
table.

Standard-cell idle power must stay under 15% of full
load, so the chip must not hold ``scan_en`` high in mission mode, since that
opens every clock gate. Idle means no hits and a marker on each lane every
256 cycles at a random phase. On s20 and t17 (``make idle-power``, gate-level
activity at TT) the design's cells take 7.114 mW idle against 48.905 mW under
the top bench's workload, 14.55%.

Hand-off views
--------------

``make handoff`` writes one folder for each level, ``build/handoff/mrg_slice``
and ``build/handoff/mrg_top``, from the final databases of both levels
(``build/mrg_slice`` and ``build/mrg_top``). Each view is written by a script
in ``scripts/`` and none is kept in the repository. The settings
``HANDOFF_SLICE`` and ``HANDOFF_TOP`` point the target at other copies of the
final databases.

=============================  =================================================
file (``mrg_top/``)            content
=============================  =================================================
``mrg_top.gds``                routed layout, the slices' GDS merged under
                               their four instances
``mrg_top.lef``                abstract for placement as a hard block
``mrg_top_slow.lib``,          timing views at SS (0.63 V, 100 C), TT (0.7 V,
``mrg_top_typical.lib``,       25 C) and FF (0.77 V, 25 C)
``mrg_top_fast.lib``
``mrg_top.v``,                 netlist and extracted parasitics of the top,
``mrg_top.spef``               with ``mrg_slice`` as a cell
``mrg_top_flat.v``             netlist of ``mrg_top`` and ``mrg_slice``, with
                               the slice under its four instances
``mrg_slice.spef``             the slice's parasitics, read once for each
                               instance (``read_spef -path u_slice0`` and so
                               on) beside ``mrg_top.spef``
``mrg_top_func.sdc``,          constraints of each mode as sign-off times
``mrg_top_shift.sdc``          the routed design
``scan_chains.txt``            scan chain order
=============================  =================================================

The slice's folder holds the same views of ``mrg_slice``, and the budget
table of the slice ports is written beside the two folders
(``budget_table.rst``).

* Each corner's Liberty is written in an OpenROAD session of its own. With
  several corners loaded, the fast view takes the slow clock-to-output and
  hides hold misses.
* The top's views read the slice's views of the same corner for the four
  instances. The slice's views are the ones that the top was placed,
  routed and signed off with.
* The views are written from a copy of the functional SDC without
  ``set_driving_cell``, because ``write_timing_model`` would count the
  clock port's driver into every arc. The chip's own drivers stand in.
* The SRAMs have a typical view only, which stands in at every corner.
  Every figure that rests on an SRAM arc is an estimate.
* The SDC files are written by ``write_sdc`` from a session that read the
  routed database, its parasitics and both corners, with the tree built and
  the clocks propagated. Each port budget that counts from the mean clock
  arrival names the register nearest that mean as its ``-reference_pin``.
  Times are in ps and loads in fF.

Two checks belong to the hand-off:

* ``make handoff-flat-check`` times the flat netlist and its two SPEFs in
  functional mode at SS and FF with the flat timing script, and the levels'
  own netlists and SPEFs the same way. Every slack figure must agree to
  0.01 ps. On s16 and t11 both gave setup WNS +4.06 ps at SS and hold WNS
  +3.78 ps at FF (PASS).
* ``make handoff-liberty-check`` times a few ports of each level through its
  Liberty and through its routed layout (the top flat) and fails where the
  two differ by more than 5 ps. See the port timing below for its result.
