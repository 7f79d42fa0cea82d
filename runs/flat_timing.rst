Flat timing and clock insertion, runs s9 and t6
===============================================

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

Not run: a rebudget of the slice ports from these figures, since the top's
tree has to be rebuilt first.
