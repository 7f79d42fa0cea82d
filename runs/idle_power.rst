Idle power
==========

``make idle-power`` on runs s9 and t6 measured the whole design's idle
standard-cell power at 18.3% of full load, against the 15% limit, while a
slice on its own bench read 13.8%. We split the idle run's power by group
with ``report_power`` and the per-instance power of OpenSTA, on the same
databases, parasitics, corner (typical) and activity files as the check.

Where it goes
-------------

The design idles at 9.39 mW of standard-cell power against 51.4 mW under
the top bench's workload. The top's own cells take 2.50 mW of it and each
slice about 1.72 mW.

=======================================================  ========  =========
top, idle                                                mW        share
=======================================================  ========  =========
delay-buffer chains of the tree (93 BUFx12, ungated)     1.044     42%
ungated leaf tree of the 132 free-running flops          0.489     20%
trunk and leaf buffers to the gates and slices           0.188     8%
other ungated clock buffers, ``ring_clk`` tree           0.161     6%
free-running flops (``clk`` and ``ring_clk``)            0.234     9%
combinational cells                                      0.240     10%
gated clock, gated flops, gates, dummy loads             0.145     6%
=======================================================  ========  =========

===================================================  ============  ============
one slice (``u_slice1``)                             idle, mW      workload, mW
===================================================  ============  ============
ungated clock (chains, leaf tree, trunk, ring)       0.920         0.920
free-running flops                                   0.355         0.359
gated clock and gated flops                          0.278         7.067
combinational cells and gates                        0.137         0.993
total                                                1.690         9.338
===================================================  ============  ============

Four fifths of the idle power is clock that runs whether or not a hit
arrives. The slice's idle power is the same in both benches. Its ratio
differs because the top bench's workload gives each slice a quarter of
the design's one result a cycle, while the slice bench drives one hit a
cycle through the slice, so the slice's own 13.8% does not hold inside the
design, where each slice reads 18.1%.

Of the top's 132 free-running flops, 80 are the ring node's address, write
data and read data registers, and each slice has the same 80. They load
only at the start and the end of a register access, yet they take a clock
edge every cycle in all five ring nodes, about 1.1 mW in all.

What we change
--------------

==========================================================  ==========  ========
change                                                      saved, mW   design
==========================================================  ==========  ========
none (runs s9 and t6)                                       --          18.3%
the top's delay-buffer chains rebuilt from BUFx4            0.66        17.2%
the ring node's access registers on a leaf gate (RTL)       1.1         16.5%
the slices' and the top's chains from BUFx4, smaller        2.97        13.3%
ungated leaf buffers, no ungated dummy loads
the RTL change and the layout changes together              about 4.1   about 11%
==========================================================  ==========  ========

The savings are estimates from the libraries' tables and the measured
activity, not from a new tree. The layout changes need the slice's tree to
be built again. Moving the ungated clock buffers from SLVT to LVT would save
1.1 mW more, at 12 to 16% more delay a stage, and is not planned.

The RTL change is made: the ring node's access registers sit on a leaf gate
that opens in the core reset and while a ring request is open. Its reset
term is held by the rule that every gate opens in reset, not by a test:
with that term removed, the bench and the four-state check still pass,
because the reset values of those registers reach no output. The top's
tree of run t7 removes 16 of its delay buffers, which is part of the first
row. The check has not been run again on a layout with either change.

Runs s11 and t8
---------------

``make idle-power`` on s11 and t8, the first layouts with the ring node's
access gate, and with t8's tree balanced and its leaves repaired:

=====================  ==============  ==============  ==========
level                  idle, mW        full load, mW   share
=====================  ==============  ==============  ==========
slice alone            1.412           12.0            11.8%
design (top bench)     7.786           49.6            15.7%
=====================  ==============  ==============  ==========

Each slice instance takes 1.40 to 1.46 mW idle in the top bench, and the
top's own cells 2.03 mW. The design's share fell from 18.0% (s9 and t7) to
15.7%, against 15%. The slices' and the top's delay-buffer chains and
ungated leaf buffers (the last rows of the table above) are not yet
changed.

Runs s16 and t10
----------------

``make idle-power`` on s16 and t10, with the power report read at six
digits (the check read three before, which left each scope's workload
figure 0.05 mW coarse):

=====================  ==============  ==============  ==========
level                  idle, mW        full load, mW   share
=====================  ==============  ==============  ==========
slice alone            1.418           12.040          11.78%
design (top bench)     7.375           49.190          14.99%
=====================  ==============  ==============  ==========

Each slice instance takes 1.412 to 1.466 mW idle in the top bench, and the
top's own cells 1.594 mW. The design passes the 15% limit by 0.01 of a
point (s13 and t9 read 14.9% at three digits: 7.346 of 49.2 mW). Any
change that adds leakage or ungated clock load must be measured against
this figure.

Runs s19, t15, s20 and t16
--------------------------

``make idle-power`` on s19 and t15 read 15.04% (7.403 of 49.207 mW),
against 15%. Read per cell with the top bench's idle activity on s19's
routed slice, a slice's idle power was mostly its clock tree: BUFx12 SLVT
buffers 0.665 mW, BUFx8 0.271 mW, the flops' clock pins 0.371 mW (637 of
4,831 flops clocked in idle: 263 in the watermark unit, 176 in the lane
receivers, 105 in the ring node, 70 in the output stage), and among the
BUFx12 the nineteen delay buffers of the tree, 0.22 mW. The slice's tree
stage now resizes those delay buffers (the slice floorplan notes, Clock
tree). On s20 and t16:

=====================  ==============  ==============  ==========
level                  idle, mW        full load, mW   share
=====================  ==============  ==============  ==========
slice alone            1.354           11.984          11.30%
design (top bench)     7.114           48.927          14.54%
=====================  ==============  ==============  ==========

Each slice instance takes 1.350 to 1.402 mW idle in the top bench (1.423
to 1.475 mW on s19), and the top's own cells 1.586 mW.

Run t17
-------

t17 keeps s20 and t16's placement and replaces the top's tree from its
tree stage on. ``make idle-power`` on s20 and t17:

=====================  ==============  ==============  ==========
level                  idle, mW        full load, mW   share
=====================  ==============  ==============  ==========
slice alone            1.354           11.984          11.30%
design (top bench)     7.114           48.905          14.55%
=====================  ==============  ==============  ==========

Each slice instance takes 1.350 to 1.402 mW idle in the top bench, and the
top's own cells 1.587 mW.
