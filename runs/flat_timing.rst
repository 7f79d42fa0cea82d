Flat timing and clock insertion
===============================

Runs s9 and t6
--------------

Both levels were timed flat in OpenSTA (``make flat-timing``): the top's
netlist and the slice's netlist four times, the top's SPEF and the slice's
SPEF once for each instance (``read_spef -path``), the top's SDC of each mode
with the propagated clock, one session for each mode and corner. The slices'
own crossing bounds are set inside each instance. 2,372 drivers without a
load (the tree's dummy loads) have no net to extract and are left out of the
annotation count. Every other driver was annotated.

=========  ========  =========  ========  ===========
run        WNS ps    TNS ps     hold ps   hold TNS ps
=========  ========  =========  ========  ===========
func SS    -105.4    -15790.4   -20.0     -95.7
func FF    +151.3    0          -26.1     -3414.1
shift SS   +4852.3   0          -13.0     -80.0
shift FF   +5362.0   0          -26.1     -2784.8
=========  ========  =========  ========  ===========

Worst slice port of each instance over the four runs:

==========  ==========================  ===========================
instance    setup                       hold
==========  ==========================  ===========================
u_slice0    -22.8 ps, lane_event[355]   +0.1 ps, lane_event[33]
u_slice1    -11.1 ps, lane_event[348]   -6.5 ps, lane_event[33]
u_slice2    -46.3 ps, rst_n             -2.5 ps, lane_event[33]
u_slice3    -105.4 ps, rst_n            -0.8 ps, lane_event[33]
==========  ==========================  ===========================

The full table (every slice port in every instance, mode and corner) is
written to ``build/flat_timing/slice_ports.tsv``. The reset into
``u_slice3`` is bounded by the top's one-period bound from the ``rst_n`` pin
to the first flop, which flat timing follows into the slice. Its 480 um from
the west edge and the late mean arrival of the top's registers (see the top
run record) take the whole period. The lane ports lose the margin that the
late top registers take.

Clock insertion (``make clock-insertion``, func mode, late arrivals with the
5% derate, from the top's ``clk`` pin):

======  =========  ================  ===============================
corner  insertion  skew              latest register
======  =========  ================  ===============================
SS      671.0 ps   176.7 ps          g_link[1].u_link_rx/hop_event[19]
FF      433.4 ps   113.0 ps          g_link[1].u_link_rx/hop_event[19]
======  =========  ================  ===============================

The limits are 595 ps and 100 ps at SS, and both are missed. The earliest
register at SS is in the top's merge tree (494.4 ps), the latest in a link
receiver's hop register. The slice's own tree takes 261 ps of the insertion.

Runs s9 and t7
--------------

t7 is the top with its tree balanced (see the top run record), on the same
slice s9. The nine memory clock nets of t7 first stopped the parasitics
check, because each had the name of its own buffer. Renamed, every loaded
net was annotated.

=========  ========  =========  ========  ===========
run        WNS ps    TNS ps     hold ps   hold TNS ps
=========  ========  =========  ========  ===========
func SS    -106.4    -7021.4    -24.7     -619.6
func FF    +153.0    0          -24.9     -22905.3
shift SS   +4856.8   0          -24.7     -613.8
shift FF   +5366.0   0          -24.9     -11137.7
=========  ========  =========  ========  ===========

==========  ==========================  ===========================
instance    setup                       hold
==========  ==========================  ===========================
u_slice0    -11.2 ps, lane_event[354]   -6.1 ps, lane_event[33]
u_slice1    -15.7 ps, lane_event[355]   +2.0 ps, lane_event[167]
u_slice2    -44.9 ps, rst_n             +1.2 ps, lane_event[167]
u_slice3    -106.4 ps, rst_n            -24.0 ps, lane_event[33]
==========  ==========================  ===========================

The reset into ``u_slice3`` still takes the whole period. It is bounded
from the ``rst_n`` pin, whose input delay is the mean clock arrival
(522 ps), through 480 um of buffered wire (436 ps) to the slice's first
synchronizer flop. The top's own budget for that pin and the slice's
budget for its ``rst_n`` are each met, so this is a budget split that the
rebudget has to settle. The second setup miss, ``result_ready`` into the
result queue (-38.9 ps), is inside the top. The hold misses are scan
paths into the link receivers' entries, at both corners, and the lane
inputs into ``u_slice3``. The hold TNS at FF grew from -3.4 to -22.9 ns,
with the same scan paths at its head. Both kinds are left for an ECO on
the routed top.

======  =========  ================  ====================================
corner  insertion  skew              latest register or memory
======  =========  ================  ====================================
SS      570.4 ps   89.5 ps           u_slice3/u_queue/g_bank[0].u_rf/u_mem
FF      386.7 ps   74.1 ps           u_rule_check/u_table/u_mem
======  =========  ================  ====================================

Both limits are met at SS, with 24.6 ps of insertion and 10.5 ps of skew
to spare. The earliest sink is a result bank's clock pin (480.8 ps).

Not run: a rebudget of the slice ports from these figures.

Runs s11 and t8
---------------

s11 and t8 are both levels built by ``make signoff`` from the frozen RTL
after the rebudget (see the constraints note), and t8 has the top's clock
leaves repaired after the balance.

=========  ========  =========  ========  ===========
run        WNS ps    TNS ps     hold ps   hold TNS ps
=========  ========  =========  ========  ===========
func SS    -27.1     -1471.2    -7.6      -19.0
func FF    +168.4    0          -11.7     -442.8
shift SS   +4870.9   0          -7.6      -19.0
shift FF   +5369.5   0          -11.7     -434.3
=========  ========  =========  ========  ===========

==========  ==========================  ===========================
instance    setup                       hold
==========  ==========================  ===========================
u_slice0    +1.9 ps, lane_event[432]    -3.9 ps, lane_event[382]
u_slice1    0.0 ps, lane_event[424]     +5.8 ps, lane_event[382]
u_slice2    +3.2 ps, lane_event[403]    +3.6 ps, lane_event[382]
u_slice3    +0.7 ps, lane_event[424]    +4.5 ps, lane_event[382]
==========  ==========================  ===========================

Every slice port now meets setup in every instance, and ``rst_n`` into
``u_slice3`` has 156.3 ps to spare (-106.4 ps before). The one slice port
short of hold is ``lane_event[382]`` into ``u_slice0``, on the path into
``g_lane[5].u_lane_rx/lane_credit`` that the slice's own run leaves 18.5 ps
short at FF. The setup misses are the top's own, worst from ``hop_event``
into ``head_stored`` in ``g_link[3]``'s link receiver, and the hold misses
are the top's scan paths between its link receivers' registers, as in the
top's own run.

======  =========  ================  ===============================
corner  insertion  skew              latest register or memory
======  =========  ================  ===============================
SS      607.6 ps   118.9 ps          g_link[1].u_link_rx/hop_valid
FF      412.2 ps   96.1 ps           g_link[1].u_link_rx/hop_valid
======  =========  ================  ===============================

Both limits are missed at SS again. Five top registers are clocked after
595 ps (``g_link[1].u_link_rx/hop_valid``, ``u_core_reset``'s two flops and
two registers of ``g_link[2]``). All five hang on one buffer that the leaf
repair added beside a wire buffer of the tree (``wire2993_split1``), which
reaches them over up to 67 um. They were already among the 52 sinks that the
balance left after its window (663 ps for ``event_landed`` in the estimate,
against 625 ps). The balance takes a delay buffer out only where no sink
below it would then come before the window, and it kept those above them. The slices' registers came 521.8 to 576.5 ps after the
top's pin (494.9 to 570.4 ps in t7), and the earliest sink is a result
bank's clock pin (488.8 ps). The next top needs those few late sinks moved
above the shared delay buffers, or their leaf driven from an earlier net.

s16 with t10
------------

``make flat-timing`` and ``make clock-insertion`` on the routed slice s16 and
top t10 (both netlists and SPEFs, one sta session for each mode and corner):

=========  ========  =========  ========  ===========
run        WNS ps    TNS ps     hold ps   hold TNS ps
=========  ========  =========  ========  ===========
func SS    +4.1      0          +12.1     0
func FF    +176.8    0          +3.8      0
shift SS   +4846.7   0          +12.1     0
shift FF   +5365.2   0          +3.8      0
=========  ========  =========  ========  ===========

==========  ==========================  ===========================
instance    setup                       hold
==========  ==========================  ===========================
u_slice0    +20.0 ps, lane_event[49]    +11.5 ps, lane_valid[6]
u_slice1    +6.9 ps, lane_event[49]     +25.8 ps, lane_valid[6]
u_slice2    +4.9 ps, lane_event[49]     +28.9 ps, lane_valid[6]
u_slice3    +4.1 ps, lane_event[49]     +27.8 ps, lane_valid[6]
==========  ==========================  ===========================

Every run passes; the worst setup path of the design is ``lane_event[49]``
into ``u_slice3`` (4.1 ps), and the worst hold path is inside the top, from
a merge node's count into a link receiver's entry at FF (3.8 ps). The
``result_ready`` path that failed flat on s13 and t9 (-13.2 ps) now meets.

======  =========  ================  ======================================
corner  insertion  skew              latest register or memory
======  =========  ================  ======================================
SS      573.3 ps   92.3 ps           u_slice0/u_queue/g_bank[0].u_rf/u_mem
FF      386.9 ps   75.0 ps           u_rule_check/u_table/u_mem
======  =========  ================  ======================================

Both limits (595 ps and 100 ps) are met. The top's registers come 480.9 to
570.8 ps after the top's clock pin at SS and the slices' 516.2 to 573.3 ps;
the earliest sink is a result bank's clock pin.
