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

Budgets count from the mean clock arrival at the registers behind the ports.
Every output comes straight from a register, and every input goes straight to
one.

Ring
----

The ring controller sends one request packet at a time and waits for the
response (or for its request to come back unclaimed) before the next. The top's
node is hop 0 and the slices are hops 1 to 4, ``u_slice0`` first.

Power
-----

The static IR-drop limit of 2% per rail is shared: 0.5% inside each slice and
1.5% in the top. The top's power straps run on M7 to M9, joined to the slices'
M6 straps by a macro grid. Standard-cell idle power must stay under 15% of full
load, so the chip must not hold ``scan_en`` high in mission mode, since that
opens every clock gate.
