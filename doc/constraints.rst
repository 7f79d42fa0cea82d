Slice constraints
=================

All four copies of ``mrg_slice`` are built and signed off under one
constraint set, with its port budgets and clock latency included. We keep it
in two files, one for each mode:

* ``constraints/mrg_slice_func.sdc`` for functional operation
* ``constraints/mrg_slice_shift.sdc`` for scan shift

Times are in ps and loads in fF, as in the ASAP7 libraries.

Clocks
------

=============  =========  ==============================================
clock          period     use
=============  =========  ==============================================
``clk``        889 ps     core, functional mode
``ring_clk``   4000 ps    register ring, asynchronous to ``clk``
both           10000 ps   scan shift, with ``scan_en`` at 1
=============  =========  ==============================================

Both modes carry 25 ps of setup and 8 ps of hold uncertainty, and 5% early
and late derates on cell and net delays. The register files have only a
typical view, so their cells take 10%.

The clock tree budget at SS is 330 ps from the top's clock pin to the slice's
clock pin and 230 ps inside the slice, so every slice register is clocked
about 560 ps after the top pin. The top's flow balances its tree into
windows at SS, judged in placement estimates, which read the routed tree 10 to
20% late:

=============  ==================  ================
clock          top registers (ps)  slice pins (ps)
=============  ==================  ================
``clk``        560 to 625          330 to 355
``ring_clk``   370 to 430          310 to 370
=============  ==================  ================

It takes delay buffers out of a branch that ends after its window, as long as
no register below moves before it, and adds none to a register that comes
early. A top register can therefore be clocked later than the slice registers
it talks to. The ``-min 0`` budgets of ``out_valid``, ``out_event`` and
``out_credit`` rest on flat hold (``make flat-timing``), which passes for every
instance in the tables below, and not on the order of the clock arrivals.
Before the tree is built, the budgets stand in as ideal latency (230 ps in the
slice's SDC, 560 ps in the top's).

The slice's routed tree is longer than its budget: 254.2 ps mean at SS on
s20, 24 ps over. Once the tree is built, nothing rests on the 230 ps. Every
port budget counts from the mean arrival at the slice's registers, and the
requirements bound the insertion from the top's clock pin to any register,
which the top meets by driving the slice pins earlier than planned (flat
insertion 566.2 ps against 595 ps on s20 under t17). The same bound holds
for ``ring_clk``, which also enters at a top pin.

Port budgets
------------

Every budget counts from the mean clock arrival at the slice's registers
(``at_mean_arrival``), so the same numbers hold whatever the slice's own
insertion delay turns out to be. The slices sit at four distances from the
top's merge, but each one sees the same logic and the same short wire at its
own pins: the lane pins lie directly under the top's lane pins, and the
top's landing register for ``out_`` sits under the middle of each slice's
south edge. The long hop toward the merge starts at that register and is the
top's own path.

Every ``-min`` is 0 except the lane inputs' (-30 ps, see the rebudget
below). The top's own budgets have a ``-min`` of 0, and the top's buffer and
wire only add to it.

====================  ========  ========  ==========================================
ports                 clock     max (ps)  derivation
====================  ========  ========  ==========================================
``lane_valid``,       clk       460       the top's 400 ps, plus up to 30 ps for the
``lane_event``                            top's port buffer and the wire down to the
                                          slice pin, and 30 ps from the rebudget
``lane_credit``       clk       530       the top's 400 ps and 30 ps of buffer and
                                          wire, plus up to 100 ps by which the slice
                                          registers may trail the top's mean arrival
``out_valid``,        clk       200       30 ps of setup at the landing register,
``out_event``                             70 ps of wire and one buffer under the
                                          slice, and 100 ps by which the landing
                                          register may lead the slice registers
``out_credit``        clk       250       60 ps of clock-to-output at the top's
                                          credit register and up to 190 ps of
                                          buffered wire
``ring_in``,          ring_clk  1600      the same budget as the top's ring ports
``ring_out``
``scan_in[7:0]``,     clk       400       functional mode only, for the flow's
``scan_out[7:0]``                         view of the chains
``scan_in[8]``,       ring_clk  1600      as the ring ports
``scan_out[8]``
``scan_en``           clk       300       functional mode only
====================  ========  ========  ==========================================

In the slice, ``lane_event`` feeds the parity check of the lane receiver in
the cycle of its arrival, so the lane inputs are the tightest ports. A ring
hop is one ``ring_clk`` period. The slice's own part of it is a register and a
port buffer, well under 200 ps, so budgets of 1600 ps at each end leave the
wire between two nodes more than 2 ns.

In shift mode every port keeps 4000 ps, 40% of the period, on each side.

Rebudget from flat timing
-------------------------

The budgets were moved once, from the flat timing of the routed slice s9
under the routed top t7 (``make flat-timing``, recorded in the flat timing
run record). The tables give every functional-mode budget before and after,
beside the flat slack of the port group in each instance: the worst setup
slack at SS and the worst hold slack at SS or FF, in ps. The first is from
s9 under t7, which the rebudget was made from, and the second from s20 under
t17, the latest closed pair. Both are written by ``scripts/budget_table.py``
(``make budget-table``) from the per-port tables that ``make flat-timing``
writes, kept as ``runs/flat_slice_ports_t7.tsv`` and
``runs/flat_slice_ports_t17.tsv`` (the t9, t10 and t13 tables hold s13
under t9, s16 under t10 and s17 under t13). ``BUDGET_RUN`` names the second pair, and
``make budget-table-check`` fails when its kept table differs from the flat
timing run in ``build/``.

.. include:: budget_table.rst

On s16 under t10 every slice port meets setup and hold in every instance.
The least margins are the lane inputs into ``u_slice3`` (4.1 ps of setup)
and ``lane_valid[6]`` into ``u_slice0`` (11.5 ps of hold). The reset pins
have 169 ps or more to spare from the pin.

The lane inputs missed in every instance. The slice alone met them with
-0.3 ps (``lane_event``) and 20.9 ps (``lane_valid``) of setup and 6.0 ps
and 21.4 ps of hold at FF, so flat timing read up to 29 ps less setup and
30 ps less hold. Most of the difference is the clock. A lane input counts
from the mean arrival with the late derate over the whole insertion delay
(about 520 ps), and the slice register that captures it takes the early
derate. The slice alone sees that split only over its own tree of about
260 ps. The rest is the spread between instances (``u_slice3``'s registers
trail ``u_slice1``'s by 19 ps) and, for ``lane_valid`` into ``u_slice3``,
a hold buffer that the top put in front of the slice pin. The lane budgets
therefore grow by 30 ps at each end. The top's own lane budget (400 ps) is
the specification's and is unchanged.

``rst_n`` into ``u_slice3`` missed by 106.4 ps because its input delay
counted from the mean arrival (522 ps), although its bound of one period is
meant from the pin. Both levels now give the reset pins an input delay
without a reference pin. The slice keeps 300 ps from its ``rst_n`` pin to
its synchronizer, and the top's wire to each slice has the rest of the
889 ps. The top cannot check its share at the slice pin, because the slice
view's setup arc for ``rst_n`` already subtracts the slice's own tree
latency, so flat timing holds the sum. ``ring_rst_n`` is treated the same
way on ``ring_clk`` and keeps its 4000 ps.

The output and ring budgets keep their values. Their flat slack is large,
and the top's own budgets for the same paths are the specification's.

Drivers and loads
-----------------

Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_R``, and every
output drives 4 fF. That is a top buffer or register input and up to 10 um of
wire.

Exceptions
----------

Each exception bounds a path that does not cross on a clock edge. None of
them is a false path for setup.

=======================================  =========  ===========================================
paths                                    bound      reason
=======================================  =========  ===========================================
``rst_n`` to its synchronizer            300 ps     an asynchronous pin, seen within one
                                                    cycle of the top's pin, so the minimum
                                                    reset length holds. The top's wire to
                                                    the slice has the other 589 ps
``ring_rst_n`` to its synchronizer       4000 ps    the same on ``ring_clk``
request toggle and held request (ring    889 ps     the core loads the request two edges
to core)                                            after the synchronizer samples the toggle,
                                                    so a bound of one core period keeps the
                                                    held fields ahead of it
synchronized ring reset (ring to core)   889 ps     enters a core synchronizer of its own
acknowledge toggle, read data and        889 ps     the ring side samples them two
refused flag (core to ring)                         ``ring_clk`` periods after the toggle
=======================================  =========  ===========================================

Each bound is a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold`` on the same paths. The shift mode bounds the same
three ring crossings by one shift period (10000 ps). No chain crosses between
the clocks and the flops at both ends take their scan input in shift, but
without the bounds the crossings were timed as synchronous, and 51 of them
missed hold by up to 139 ps in the first whole sign-off run of the slice.

Scan enable in the flow
-----------------------

Sign-off holds ``scan_en`` at 0 in functional mode and at 1 in shift mode by
case analysis. The flow leaves it free, so that its repair also sees the
shift paths from each flop to the next one's scan input. While it is free,
``scan_en`` is bounded by 4000 ps and has no hold check, because the test
program never changes it within a shift period of a clock edge. The flow
recognizes sign-off by the ``SIGNOFF_MODE`` variable that sign-off sets.

The slice's shift-mode hold pass (the slice floorplan notes, Routing) reads
the shift-mode SDC without its case analysis on ``scan_en``, for the same
reason: with ``SE`` held at 1, OpenSTA passes no clock edge through a clock
gate, so the gated registers would be left out of the repair and of the
mean clock arrival from which the port budgets count, where sign-off times
them. The file is written from ``constraints/mrg_slice_shift.sdc`` when the
pass runs, and the pass fails if the case analysis line is not there once.

Top constraints
---------------

``constraints/mrg_top_func.sdc`` and ``constraints/mrg_top_shift.sdc`` follow
the same plan. The top's port budgets are the specification's (``lane_``
400 ps in and out, ``result_ready`` 445 ps, ``result_valid`` and
``result_event`` 355 ps, ring ports 1600 ps), counted from the mean arrival at
the top's own registers. The scan ports take the slice's budgets, except the
``clk`` chains' ``scan_out`` in functional mode. Chains 0 to 7 run through the
four slices in series and end in ``u_slice3``, about 480 um from the west
edge, so a 400 ps outside delay left about 70 ps of wire (run t3). The tester
samples ``scan_out`` only in shift mode, so in functional mode these outputs
keep 50 ps of outside delay, nearly the whole period. Before the
tree is built, every register takes 560 ps of ideal latency, the slices'
included, because with an ideal clock the slice view's arcs leave out the
slice's own tree path. The
exceptions are the slice's, for the top's own ring node and reset
synchronizers.
