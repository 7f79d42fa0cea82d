Protocol models
===============

The lane link, the merge order and the rule counts are the parts of the design
that can lose or reorder a hit without any single unit looking wrong, so we
check them in two Murphi models before their RTL is written. Both are checked
with rumur, and ``model/run_models.sh`` builds and runs them together with a
set of fault variants that must fail.

Lane link and merge model
-------------------------

``model/lane_merge.m`` is one slice cut down to two lanes and one merge node,
the root, with the slice-to-top link and the top's receiver. It steps cycle by
cycle. In every cycle each lane may send a hit, a marker or an event with bad
parity, and the top may or may not take a hit from its FIFO. With
``TREE_LEVELS`` set to 2 the slice has a third lane and a second node. The
lower node merges lanes 0 and 1, and the root merges the lower node with
lane 2, so a hit can wait below the root. The model contains:

* the lane link with three credits per lane, one credit pulse a cycle, and
  the grant of three credits after reset
* three-entry skid buffers, progress keys with valid bits, and lane heads as
  in the specification (Lane heads and progress keys)
* merge nodes with a two-entry output buffer, a progress key, the tie
  rules, and the invalid key in the first cycle after the root gate opens
* the root clock gate with its registered enable, with pops qualified by it
* the watermark path with three register levels, which takes the lane
  minimum while no hit has been in the tree since the heads were sampled and
  the root's progress key otherwise
* the watermark path and link sender on their own leaf gate, with the hold
  window after a progress key write and after a hit leaves
* the slice-to-top link with two credits, a one-cycle link register, the
  top's FIFO of two hits and its progress key for the slice
* a core reset at any cycle, which empties everything and loses the hits
  inside

Keys are 3-bit flow tags compared in serial-number order, exactly as the
interface note defines it, so wrap is part of the model. After each cycle every
key is moved down by the lowest live key, which keeps the state space from
repeating for each position of the window. The lanes keep every live key less
than half the key space (four) above the lowest. A node's progress key counts
as live only while the root gate stays open, so it can fall behind while the
gate is closed, as it can in the design.

Checked in every state:

* each lane's credits, skid entries and credits owed add up to three, and the
  link's credits, the event on the link, the top FIFO and credits owed add up
  to two
* every hit that a lane sent is in a skid, a node, the link or the top FIFO
  until the top takes it, exactly once (a ghost count per key)
* a node key that its parent may use is at or below both child heads (the
  watermark path is the root's parent)

Checked on every step, as errors of a message that a state does not expect: an
event sent into a slice in reset, a hit into a full skid, a fourth lane
credit, a link credit to a full sender, a hit into a full top FIFO, a hit
taken by the top that no lane sent, and an event at the top below the one
before it. The last one is the order check. It covers hits and markers
together, so no marker ever passes a hit that arrives later.

We first wrote progress as rumur liveness properties, but on an earlier and
larger version of the model their proof pass had not finished after 10 minutes.
Progress is therefore checked in two modes that the model can enter from any
running state. In both the top takes a hit in every cycle and there are no more
resets, so the model runs to a settled state.

* Drain: each lane sends one marker at the top of the window as soon as it
  holds a credit, then nothing. When settled, every hit must have reached the
  top and the top's key for the slice must equal the lanes' keys.
* Quiet: the lanes send nothing more. When settled, every hit at or below the
  lower lane key must have reached the top, and the top's key for the slice
  must equal that lane key. This is the latency promise of the interface
  note in model form: a hit of another slice at that key is not held up.

The model has no duplicate filter or queue. The sender takes hits from the
root's buffer, which stands for the queue, so a hit there goes before any
marker, and a root key taken as the watermark counts in the next cycle without
a further term. With one node the root key is the watermark in the cycles
after a hit has left the node and before the lane minimum counts again. No hit
can wait below the root there, so the lane minimum of an empty tree alone
also passes every check on one node. The deeper tree is needed to show it
failing.

Rule count model
----------------

``model/count_pipeline.m`` is the read-modify-write of ``mrg_rule_check``,
stages C0 to C3 of the specification (Rule check), one edge per step. In each
cycle one slot enters C0: a hit on one of three rules, a ring write to a
COUNT, an INIT clear, or nothing. Rules 0 and 1 share count word 0 (bytes 0
and 1) and rule 2 is in word 1. The model contains:

* the count SRAM, read at the C0 edge and written at the C3 edge through the
  byte mask, returning the old word when both fall on one edge (as the
  register file model does)
* the byte select and forwarding at C2 against the write issued from C3 in
  the same cycle, the write landed one edge earlier and the write landed on
  the read's own edge, youngest first
* the limit compare at C3, with the count stopping at LIMIT
* ring COUNT writes as byte writes of 0, and the INIT clear as two sweep slots
  that write whole words of 0
* 2-bit counts and limits standing for the 8-bit ones, all 64 limit settings

A plain model runs beside the pipeline: an array of counts updated in slot
order. Every pass or drop at C3 and every count written must equal the plain
model's, and whenever the pipeline is empty every count in the SRAM must equal
the plain count.

Results
-------

Runs of ``model/run_models.sh`` on four threads, rumur v2025.02.02, C compiled
with ``-O2 -mcx16``:

==================================  ==========  ========  =================
model                               states      time      result
==================================  ==========  ========  =================
lane link and merge                 2,893,444   156 s     no error found
lane link and merge, two levels     706,199     87 s      no error found
rule count pipeline                 8,649,936   45 s      no error found
==================================  ==========  ========  =================

The one-node model with the lane minimum of an empty tree alone (variant
``OLD_EMPTY_SLICE_MARKERS``) also finds no error, in 2,861,439 states and
155 s. The whole script, with the variants below, took 13.7 minutes. On two
threads the one-node model takes 301 s, past the five minutes that a model may
run, so the script runs four threads unless told otherwise.

Counterexamples and bench cases
-------------------------------

Each variant puts back the behaviour before a fix, and the script expects it
to fail on the check named. Bench cases are named as in the design review.
The traces are from the same run. With several threads the search can end on
a different trace of the same fault. The lane fault variants other than R6 run
with a top that never stalls and no parity errors, which only shortens the
search. Keys below are the model's 3-bit keys.

.. list-table::
   :header-rows: 1
   :widths: 20 20 45 15

   * - variant
     - check that fails
     - counterexample
     - bench case
   * - R1, markers only through the root gate
     - settled state (drain or quiet)
     - both lanes send markers at key 3 into an idle slice, the root gate stays shut and the top never hears of them
     - ``mrg_top:latency/one_slice``
   * - R2, head is the last marker
     - settled state (quiet)
     - lane 1 and then lane 0 send a hit at key 0 and fall quiet; lane 0's hit pops first, its head falls back to its last marker, of which it has none, and lane 1's hit waits
     - ``mrg_top:latency/equal_keys``
   * - R2, marker wins a tie
     - settled state (quiet)
     - lane 1 sends a hit at key 0 while lane 0 stands at a marker at key 0; the marker is taken in every cycle and the hit never moves
     - ``mrg_top:latency/equal_key_marker``
   * - R6, markers take no credit
     - event into a slice in reset
     - lane 1 sends a marker while the slice is still in reset
     - ``mrg_top:resets/lanes_in_reset``
   * - R6, credit by bit 62
     - lane credit sum
     - lane 1 sends a marker with bit 62 flipped; it is read as a hit and takes a skid slot that the lane never spent a credit on
     - ``mrg_top:flow/parity``
   * - R7, unqualified pop
     - hit inventory
     - both lanes send a hit at key 0 into an idle slice; lane 0's hit is popped in the cycle the enable rises and is lost
     - ``mrg_top:latency/gaps``
   * - R7, gated link credits
     - link credit sum
     - the top's credit grant after reset arrives while the root gate is shut and is lost
     - ``mrg_top:latency/isolated``
   * - node key kept on wake
     - node key below both child heads
     - hits at keys 0 and 1 leave the node key at 1; the gate closes, the lanes move on to key 3 by markers, and hits at keys 3 and 6 open it; in the first cycle key 1 reads as above key 6
     - ``mrg_top:wrap/stale_keys_slice``
   * - marker ahead of hits
     - top order
     - markers at keys 1 and 2 leave while hits at keys 1 and 2 are still in the node
     - ``mrg_top:flow/marker_after_hits``
   * - lane minimum of an empty tree only, two levels
     - settled state (quiet)
     - lanes 0 and 1 send hits at key 2 and lane 2 a marker at key 0 in one cycle; both hits wait in the lower node behind lane 2's marker, the tree is never empty, and the top never gets key 0
     - ``mrg_top:latency/parked``
   * - R8, back-to-back forwarding only
     - count equals the plain model
     - rule 2 with limit 2 is hit in cycles 0 and 2; the second hit reads before the first write lands and counts 1
     - ``mrg_top:rules/count_distances`` (distance 2)
   * - R8, whole-word writes
     - counts equal the plain model when idle
     - rule 0 and then rule 1 in the next cycle, limits 1; rule 1's word write puts back rule 0's old count
     - ``mrg_top:rules/count_neighbour_byte``
   * - R8, clears not compared
     - count equals the plain model
     - rule 2 with limit 1 is hit, cleared and hit again in three cycles; the second hit forwards the first write instead of the clear and is dropped
     - ``mrg_top:rules/count_clear``
   * - same-edge write missed
     - pass or drop equals the plain model
     - rule 2 with limit 2 is hit in cycles 0 and 3; the read on the first write's edge returns 0 and the second hit counts 1
     - ``mrg_top:rules/count_distances`` (distance 3)
   * - oldest match wins
     - pass or drop equals the plain model
     - rule 2 with limit 1 is hit, cleared and hit again in three cycles; the second hit takes the older write over the clear and is dropped
     - ``mrg_top:rules/count_clear`` (clear at distance 1, hit at distance 2)
   * - R10, wrapping count
     - counts equal the plain model when idle
     - rule 0 with limit 0 is hit once and its count still rises, so after 256 hits the rule would report again
     - ``mrg_top:rules/limits``

Faults in the specification
---------------------------

The model found three faults in the specification as written. The model
carries the fixes below as its design behaviour, and each fault stays as a
variant that must fail. Bench cases follow the naming of the design review
(``LEVEL:RUN/CASE``).

Watermark left unsent for lack of a credit (variant ``SPEC_HOLD_ONLY``). The
path's and the sender's leaf gates close 8 cycles after the last progress key
write, whether or not the new watermark has been sent. If the link has no
credit in that window, the watermark waits for the next lane event, up to 256
cycles in idle traffic, and a hit of another slice at that key waits with it.
Trace: both lanes send markers at keys 0, 1, 2 and 3 within five cycles, the
watermarks 0, 1 and 2 leave in three cycles and use up the link credits, the
window ends before a credit is back, and the drained slice leaves the top at
key 2. In the design the window is longer than the path's latency, so the fault
needs a slice whose link credits are all out, as a stalled top leaves it. Fix:
the gates also stay open while the watermark is above the key of the last event
sent. Bench case: ``mrg_top:idle/watermark_credit_stall``, with the result port
held low until every link credit of a slice is out, markers only in that slice,
then a hit in another slice at the new watermark key.

Top key falls back after a hit (variant ``SPEC_TOP_KEY_FROM_MARKERS``). The top
updates a slice's progress key from markers alone, while the sender sends a
marker only when the watermark has risen above the last event sent, hits
included. After a hit at key k leaves and the lanes stand at k, no marker
follows, and the top's head for the slice falls back to an older marker. Trace:
lane 1 sends a marker at key 0 and lane 0 then a hit at key 0, the hit reaches
the top, the watermark is then 0, not above the last event sent, and the top
never gets a key for the slice. This is fault R2 again, one level up. Fix:
every event that lands at the top, hit or marker, overwrites the slice's
progress key there. Bench case: ``mrg_top:latency/last_hit_key``, a hit at key
k in one slice with its lanes left at k, then a hit at key k in another slice,
latency asserted.

``out_valid`` held by a closed gate (variant ``SPEC_NO_OUT_VALID_TERM``). A
marker sent in the last cycle of the hold window leaves ``out_valid`` high
while the sender's gate is closed, and the top lands it again in every cycle
and returns a credit for each. Trace: both lanes send a marker, the sender
sends the watermark in the last open cycle, and the top lands it twice. Fix:
the sender's gate stays open while ``out_valid`` is high, or the ``out_valid``
flop sits on the ungated branch. Bench case:
``mrg_slice:idle/marker_window_end``, link credits returned 1 to 24 cycles
after a marker, with every ``out_valid`` pulse counted against the markers
sent. In the design every send falls well inside the window, so the case
checks one ``out_valid`` cycle per send but cannot place a send in the last
cycle of the window. A copy of the sender with ``out_valid`` on the gated
clock passed it.

Decisions for the specification
--------------------------------

The models had to settle the following. All of them are now in the
specification, except the second: the design keeps the leaf gate open for 8
cycles after a link credit returns to an empty counter instead, which also
sends a watermark held back for want of a credit. The model was not run with
that rule. ``mrg_top:idle/watermark_credit_stall`` passes on the design.

* Every event that lands at the top from a slice, hit or marker, overwrites
  that slice's progress key at the top.
* The watermark path and link sender gates also stay open while the watermark
  is above the key of the last event sent.
* ``out_valid`` falls in the cycle after a send, whatever the state of the
  sender's gate.
* In the first cycle after the root gate opens, a node's progress key is
  invalid to its parent, and it is written at that edge only when both child
  heads are valid.
* While no hit has been beyond the skid buffers since the lane heads were
  sampled, the watermark is the lane minimum. Otherwise it is the root's
  progress key, taken while the root's head is a marker and the root gate is
  open, outside the first cycle after the gate opens, and it counts in the
  next cycle if the duplicate filter and the queue hold no hit. A hit waiting
  at the sender always goes before a marker.
* An event with bad parity writes no progress key and does not open the
  watermark path.
* A dropped hit issues no count write, and the forwarding compare matches
  issued writes only.
* The forwarding compare covers the write from C3 in the same cycle, the write
  landed one edge before, and the write landed on the read's own edge, in that
  order of priority.
* A ring COUNT write is a byte write of 0 issued at its slot's C3, and each
  INIT clear slot is a whole-word write of 0 that the compare matches for every
  byte of its word.
* A ring RULE write lands in the rule table on its slot's C0 edge, so the hit
  in the next slot reads the new entry without forwarding.

What the models leave out
-------------------------

The lane model has two lanes instead of eight and one node instead of a tree of
three levels. The deeper run adds one node and one lane, and to finish within
five minutes it has one lane credit, keys 0 to 2, a top that never stalls and
no parity errors. Neither run has a second slice at the top. The quiet check
stands for it, because a hit of another slice at the lowest lane key waits for
as long as the top's key for the slice stays below that key. The model leaves
out the duplicate filter, the slice queue and its SRAMs, the landing register
and long hop, and the other three slices at the top, which appear only as the
top taking or not taking a hit. So the watermark's term for an empty filter and
queue, and the expiry of the duplicate window by the watermark, are not
checked. The key is the flow tag alone, with the offset dropped. The watermark
path has its three register levels but one compare, the hold window is 4 cycles
instead of 8, and credits are granted in the cycle after reset instead of 8
cycles later. Two link credits against a three-cycle credit loop means that the
model always runs as if the top were slow. Parity errors are sent on lane 0
only, because its credit logic is the same as the other lanes'. Resets are the
core reset alone, without synchronizers, ring or scan.

The count model has one bank, three rules in two words and 2-bit counts. The
second bank is the same logic selected by rule bit 0. It leaves out the ECC
(an uncorrectable entry is a drop without a write, the same path as a limit
drop), LIMIT_ENABLE, ring reads, the INIT fill, ring RULE writes (see the last
decision above), and the wait of 16 cycles for a ring slot. It checks order
and values, not how long a ring access waits.

Each in-step assertion of the lane model was seen to fail once: the skid,
fourth-credit and link-credit ones on the R6 and ``out_valid`` variants with
the invariants taken out, the full-FIFO and unknown-hit ones on copies edited
by hand to grant a third link credit and to leave a lane's hits out of the
ghost count, and the window check (live keys less than half the key space
apart) on a copy with a window one key narrower than the lanes use.

Running
-------

``bash model/run_models.sh`` installs rumur if it is missing, builds every run
in ``build/model/`` and prints each run's states, time and result, ending on
``MODEL PASS`` or ``MODEL FAIL``. It exits non-zero when the design finds an
error or a variant does not fail on its check. ``MODEL_THREADS`` sets the
thread count (4 by default). Each run's log and its counterexample, as the
sequence of rules fired, are left beside it.
