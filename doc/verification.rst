Mutant survivors
================

Sign-off draws mutants of the RTL and runs the benches on each. The figures
below are from ``signoff run --only design,bench,mutants,coverage`` on the RTL
and benches of this commit. Mutant numbers are those the command prints, and
they shift when the RTL's statements move.

=========  ===========  ===========
level      all          control
=========  ===========  ===========
mrg_slice  30 of 30     19 of 20
mrg_top    26 of 30     19 of 20
=========  ===========  ===========

The top's ``all`` draw stays exactly at its bar of 26, because none of its
four survivors in that draw changes a port.

For 8, 9, 27, 28 and 107, on the RTL before the watermark took the root's
progress key, every run of each level's bench was run on the mutated netlist,
once with each survivor switched on and once with none, and every output port
was compared in every ``clk`` and ``ring_clk`` cycle, valid or not. That
comparison was made outside the repository, and no committed script repeats
it. No survivor changed a single port value in any run. It was not made for
111. The arguments below say why no port differs, and whether any input
sequence within the interface note could make one differ. They are arguments
from the RTL, not proofs: the command's own proof decided none of them.

Slice
-----

- 107, node 3's ``right_lower`` changed for two marker heads of equal key. A
  marker head is always exactly the marker form of its key, so both children
  offer the same 64-bit event, nothing is pushed, and the slot and the
  progress key get the same value. Only ``right_lower`` itself differs.

Mutant 105 (``access_seen`` held at 0 in ``mrg_slice_regs``) serves every
register access twice, so a clearing write also swallows the count of the
next cycle. The case ``registers/clear_race`` catches it, as described under
bench cases below.

Top
---

- 8, ``hit_arriving`` of lane 5 in ``u_slice3`` ignores ``lane_valid``, so the
  root gate is open whenever that lane's bus shows bit 62 low, valid or not
  (in the bench, from each hit on that lane to its next marker). Every use of
  the root enable (the leaf offers, ``send_hit``, the filter's insert and drop
  count and the watermark gate) is already open in the design whenever a hit
  is inside the slice, and the tree pushes only hits. The merge nodes keep
  live progress keys instead of dropping them at a restart. In the design,
  live keys then climb one level a cycle, and a node whose children are both
  stale pushes nothing in either design, so the pushes and pops are the same.
  The root's progress key counts toward the watermark only while the root
  gate is open, and a live key is at or below every hit that the slice can
  still send, so the markers sent are the same.
- 9, the window gate never closes, because the count runs 4, 5, 6, 5, 6 and
  never reaches 0. Expiry then runs in every cycle against a minimum that is
  never stale, and ``window_restart`` never fires. An entry expires only once
  every slice head has passed its flow, and a hit can match only an entry of
  its own flow, so the extra expiries remove only entries that no later hit
  can match. In the design, a landing event reopens the gate, and the fresh
  minimum expires what is owed at the end of the third cycle after the
  landing, while that event's hit reaches the compare stage in the fifth at
  the earliest.
- 27, the late-flit buffer of ``u_slice2``'s ring node takes its reset branch
  in every cycle, so after a ring reset it keeps shifting ``ring_in`` in
  instead of catching up. The count of late cycles is unchanged, so the buffer
  is read only until the node's ``ring_in`` has been idle for three cycles,
  which at ``u_slice2`` are the first three after a ring reset. In those cycles
  ``u_slice1`` sends its reset value and then its own late flits, which are the
  zero flits that ``u_slice0`` sent during the reset, because all nodes take
  the one ``ring_rst_n`` on the same edge. Both designs then handle three zero
  flits. Only a ring reset shorter than four node cycles could show it, and
  the interface note's minimum is twelve.
- 28, ``reset_age[1]`` held at 0 in ``u_slice1``, so the ring reset never
  clears the request toggle. The core copies the request into its acknowledge
  during either reset and only their equality is ever used, so both toggles
  differ from the design's by one constant after each reset. The design's
  clear can also load the refused flag and read data once during the reset,
  and the next access overwrites both before the ring side reads them. A
  four-state simulation would show an unknown toggle after power-up.
- 111 (control), the top's ``credit_hold`` inverted. The command names it at
  ``g_link[0]``, but in the netlist the inversion sits on the one net that
  drives all four link receivers and the startup counter's enable. The counter
  then never leaves 7, the inverted hold stays low, and every link grants its
  eight credits from the first cycle after the core reset instead of the
  eighth. The delay exists for a slice whose reset synchronizer releases one
  cycle after the top's. In simulation the top's and every slice's
  synchronizer take the one ``rst_n`` and release on the same edge, so each
  slice counts all eight grants in either design. The bench run that the
  command chose for it (``rules``) passed. A copy of the RTL with link 0's
  hold alone inverted, which sends only during the startup cycles, fails 11
  of the 12 bench runs, which confirms that the survivor is the missing delay
  and not a lost credit.

No case in the top's bench can catch 8, 9, 28 or 111. Each changes only a
clock gate's enable, a register whose value no port reads, or a margin
against a reset synchronizer that releases late, and the bench sees the
design at its ports alone. A bench check of each slice's root gate
enable against its wake terms (the plan's clocking and idle power sections)
was written and passed the idle, latency and reset runs on the RTL, but
sign-off rejects a bench that reaches inside the design (``bench/inside``,
12 places), and the mutants are simulated on a flattened netlist in which
such a reference does not build. The check was therefore not kept. A check
of the gate enables, of the ring toggles after a ring reset or of the
startup credit delay would have to be structural or formal, outside the
bench, and there is none yet; it would not count in the mutant draw. Mutant
27 shows only after a ring reset shorter than the interface note's minimum of
twelve cycles, or with nodes leaving the ring reset on different edges. The
same run of the top gave lines 99.7% and branches 99.7%, and of the slice
99.5% and 99.5%.

Bench cases
-----------

``registers/clear_race`` runs with ``ring_clk`` locked at exactly five ``clk``
periods, its edges between ``clk`` edges, and the rest of the run keeps the
4 ns ring clock. Lanes 0 and 1 send a bad event in
every cycle, so both parity counters count in lockstep. The case reads lane 1's
counter while they count, then clears lane 0's with a write whose header comes
``K`` ring cycles after the read's. A read and a write take the same path into
the core, so the clear acts exactly ``5K`` cycles after the read's sample, and
lane 0 must have lost the read value plus ``5K + 1`` counts. Mutant 105 loses
one more. The case depends on that equal path, so a change that delays only
writes inside the slice will fail it, and its expected figure must then follow
the new latency.

``rules/overlap_slice_behind`` holds the overlap filter's expiry minimum to
all four slice heads. For each slice in turn, one lane of it sends an
overlap pair in a flow while every other lane is already at the start of the
next flow, and a marker of the pair's lane lands between the two hits, so the
minimum is taken with only that slice's head in the pair's flow. A minimum
that leaves that slice out expires the first hit's entry, and the second hit
passes instead of being dropped. The case also fails if the model predicts
anything but the first hit alone. Two copies of the RTL, made outside the
repository and run with ``signoff run --only design,bench``, fail it: with
``left_key`` of the second pair read from slice 3 instead of slice 2, only
this case fails (at slice 2); with ``right_key`` read from the left slice,
it fails at slice 1, and ``random`` with seed 1 fails too. Before the case,
the first copy passed every run of the bench.

Checks that no bench can hold
-----------------------------

- ``out_valid`` on the free-running clock. A copy of the RTL with ``out_valid``
  on the watermark gate's clock (built outside the repository) passes every
  run of the slice's bench, ``idle/marker_window_end`` included, and 80
  further runs of ``random``, ``idle`` and ``latency`` with other seeds, and its
  ports match the RTL's in every cycle of every run. No port check can fail on
  it, because the gate is open in every cycle after a send. A hit send keeps
  the root gate open, since the hit is the queue's head. A marker becomes
  sendable only after a lane event, a hit leaving, a drop or a credit into an
  empty counter, and each of these reloads the gate's counter to 8. The
  watermark levels and the quiet count take at most four cycles after such an
  event, so the counter still holds at least 5 at the send. The structural
  check below holds it instead.
- The ring node's access gate opens in the core reset. Without that term,
  ``reg_write``, ``reg_addr`` and ``reg_wdata`` keep stale values through a
  reset, while the refused flag and read data are unaffected, because they
  load only while a request is open, which opens the gate anyway. Every reader
  of the first three in ``mrg_slice_regs``, ``mrg_top_regs`` and the rule
  check is qualified by ``reg_valid``, which the reset clears and which rises
  only at the edge that loads them. A copy without the term passes every run
  of both benches, and its ports match the RTL's in every cycle. The term is
  kept because every clock gate opens in reset, so that the synchronous reset
  reaches every flop, and no port can show it in two-state simulation.

Clock branches
--------------

``make clock-branches`` holds the clock branch of the slice's control
registers, and CI runs it. Yosys elaborates the slice RTL from the same file
list as synthesis, with the ICG cell and the register file read as black
boxes, and flattens it. Each listed register is then traced back through its
port connections to its clock. The 22 registers that the plan's clocking
puts on the free-running branch must be clocked from the ``clk`` port
itself: ``out_valid``, the link credit counter, the gate enables and
counters, the lane state, the core-side synchronizers and the ring node's
handshake flops. Four registers on leaf gates must be clocked from their own
gate, so the check is seen to tell the two branches apart: ``out_event`` and
the watermark key on the watermark gate, one skid entry, and the access
registers. ``make clock-branches-broken`` builds a copy with ``out_valid``
on ``link_clk``, which every bench run passes, and passes only when the
check fails on ``out_valid`` alone.

The check reads the RTL, and each gate must be one ``mrg_clock_gate``
instance. It says nothing about the netlist after synthesis, the clock tree
or an ECO, and a register that is not on its list is not checked. The
plan puts gate control on the free-running branch, but in
``mrg_slice_regs`` the registers ``access_seen`` and ``access_done`` feed the
register gate's enable and sit on that gate's own clock. They hold the gate
open themselves, so no fault has been found in this, and they are left off
the list.
