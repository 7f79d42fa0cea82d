Mahajanga-MRG specification
===========================

Mahajanga-MRG merges the hits of one cluster of 32 matcher lanes into a single
stream in key order for the result writer. The lanes scan the same flow segments
against different parts of the rule set, so each lane emits its hits in key
order, but the lanes are unordered against each other. The design is four
identical hardened merge slices (``mrg_slice``, instances ``u_slice0`` to
``u_slice3``) and a top (``mrg_top``), built in ASAP7 for 1.125 GHz (889 ps) at
SS, 0.63 V, 100 C. Ports, registers and the event format are in the interface
note; this note gives the units, clocking, resets, latency, floorplan and power.

Names
-----

=================  ===========================================================
item               names
=================  ===========================================================
levels             ``mrg_slice`` (hardened, four copies), ``mrg_top``
clocks             ``clk`` (core, 889 ps), ``ring_clk`` (4 ns, asynchronous)
resets             ``rst_n`` (core), ``ring_rst_n`` (ring), active low
modes              ``func``, ``shift`` (both clocks 10 ns, ``scan_en`` = 1)
port prefixes      ``lane_``, ``out_``, ``result_``, ``ring_``, ``scan_``
sizing parameter   ``DUP_DEPTH`` of ``mrg_slice``, set to 4 (4 to 16 allowed)
=================  ===========================================================

Data flow
---------

In each slice, eight ``mrg_lane_rx`` units take the lane links into three-entry
skid buffers. A binary tree of seven ``mrg_merge_node`` units merges the lane
heads, ``mrg_dup_filter`` drops exact duplicates, ``mrg_slice_queue`` holds up
to 256 hits in two 128x64 two-port SRAMs, and ``mrg_slice_out`` sends hits and
watermarks to the top over a credit link.

In the top, four ``mrg_link_rx`` units land the slice links into eight-entry
FIFOs, three merge nodes merge them, ``mrg_overlap_filter`` drops overlapping
matches, ``mrg_rule_check`` applies the per-rule report limits from the
2048-entry rule table and the counts, and ``mrg_result_queue`` stripes results
over four 256x64 banks toward the result port.

Lane heads and progress keys
----------------------------

Each lane has a progress key with a valid bit, cleared by the core reset. Every
accepted good event of the lane, hit or marker, overwrites it with its key.
Because a lane sends in key order, the progress key is the highest key that the
lane has sent and the lowest that it may still send.

The head of a lane is its oldest skid entry (a hit) when the skid buffer holds
one, else its progress key (a marker). A head is invalid while the progress key
is invalid and the skid is empty. This replaces the plan's larger of the
watermark and the last popped key, which compares keys that may lie more than
half the tag space apart.

Merge node
----------

A node has two children and a two-entry output buffer of hits whose full flag
is registered. In each cycle in which both child heads are valid and the buffer
has room, it compares the two heads on the 36-bit key and takes the lower one in
the same cycle. A hit with a key equal to a marker's is lower. Between two hits
with equal keys the left child is taken.

* If the lower head is a hit, the node pops it from its child into the buffer
  and sets its own progress key to the hit's key.
* If the lower head is a marker, the node pops nothing and sets its progress
  key to the marker's key.

The node's own head is its oldest buffered hit, else its progress key as a
marker. Markers never enter a buffer, so a marker can never overtake a hit. A
node sustains one pop a cycle, and the compare and pop are never split across
two cycles.

The progress keys of the nodes sit behind the root clock gate, so they stop
while the slice is idle, and can fall more than half the tag space behind. Each
node's progress key is therefore marked invalid in the first cycle after the
root gate opens. It is written again in that cycle from its children, so a
stale marker never meets a live key.

Watermark path
--------------

The watermark is a lower bound on every key that the slice can still send,
the hits that wait in its merge tree included. While no hit has been beyond
the skid buffers (in the merge tree, duplicate filter or queue) in the cycle
in which the lane heads were sampled and since, it is the minimum over the
eight lane heads, computed by a registered tree of three levels on its own
leaf clock gate. Otherwise the third level takes the root node's progress key,
when the root's head is a marker (its buffer holds no hit and its progress key
is valid) while the root gate is open. That key lies at or below every lane
head and every hit that waits in the tree, because each node's head is at or
below everything that its subtree can still send. It counts as the watermark
in the next cycle if the duplicate filter and the queue then hold no hit, so a
hit parked in the tree does not stop the slice's markers. ``mrg_slice_out``
sends the watermark to the top as a marker whenever it has risen above the key
of the last event sent.

The watermark path, the link sender's data and the duplicate window's valid
bits share one leaf gate. It is open while the root gate is open and for 8
cycles after any ``lane_valid``, after any hit leaves on ``out_valid`` or is
dropped as a duplicate, and
after an ``out_credit`` that arrives while the link holds no credit (so a marker
held back for want of a credit still goes out). ``out_valid`` and the link
credit counter are on the free-running branch, so ``out_valid`` falls in the
cycle after a send whatever the gate does. A bad-parity event writes no
progress key. A hit waiting at the sender always goes before a marker. So a
slice whose last hit has left sends its new watermark without a further
marker from the lanes.

Duplicate filter
----------------

``mrg_dup_filter`` compares each hit with the last ``DUP_DEPTH`` (4) hits that it
passed and drops a hit equal on bits 56:0 to a valid entry, counting it in
DUP_DROPS. It runs in two stages at full rate. An entry becomes invalid once the
slice watermark's flow has passed the entry's flow, because then no lane can
still send that flow. It expires only while the watermark is valid, which
includes times when hits wait in the tree. A twin of the entry that is still
in the tree or a lane has a key at or above the watermark, so its flow has not
been passed and the entry is kept. A hit is compared
with the valid entries and with the hit one stage ahead when that hit passes in
the same cycle. Dropped hits do not enter the window. With DUP_ENABLE clear
every hit passes and enters the window. The invalidation runs on the watermark path's gate, so
it also runs while the root gate is closed. A tag used again 2^20 flows later
is therefore never taken for a duplicate.

We set ``DUP_DEPTH`` from the first synthesis. At the planned depth of 8 the
slice synthesized to 24,651 logic cells (27,993 with buffers), against the
plan's 22,000. Each step of depth costs about 330 cells of window registers and
comparators, so 4, the smallest depth allowed, comes nearest. Throughput does
not depend on the depth.

The top synthesized to 23,548 cells with the slices as black boxes, against
the plan's estimate of 17,000. Most of the difference is registers: the top
holds 4,962 flops, of which the four eight-entry input FIFOs alone take 2,048
and the landing and hop registers another 520. The FIFO depth is set by the
link's credit round trip and cannot shrink without losing rate, so we keep the
count and note it here.

Slice queue and link
--------------------

``mrg_slice_queue`` is a 256-entry queue over two 128x64 two-port SRAMs
(``mrg_rf_128x64``), interleaved by address bit 0, with a bypass register while
the queue is empty and a prefetch buffer on the read side. ``mrg_slice_out``
sends from the queue while it holds a link credit. Its credit counter is on the
ungated branch. With no link credit, a slice takes at least 256 hits from its
lanes before their credits stop, unless an invalid lane head or one below the
hits holds them in the merge tree.

Top link and merge
------------------

Each ``mrg_link_rx`` has a landing register under its slice's south edge, on a
leaf gate enabled by ``out_valid``, one register-to-register hop toward the
merge, and an eight-entry input FIFO that covers the credit round trip of
seven cycles (eight with the credit counter). Every event that lands at the top, hit or
marker, overwrites the slice's progress key at the top, and a marker takes no
FIFO slot. Updating from markers alone would let the key fall behind the last
hit, since a slice sends a marker only when it has risen above its last event. The head of a slice at the top
is its FIFO's oldest hit, else its progress key. Three merge nodes merge the
four heads; markers end there.

Overlap filter
--------------

``mrg_overlap_filter`` drops a hit that overlaps one of the last eight hits
that it passed, and keeps the earlier one. Entries expire when the minimum of
the four slice heads at the top (each the oldest hit in its FIFO, else the
slice's progress key) has passed their flow, as in the duplicate filter. The
minimum is taken only in cycles in which no hit sits in a top merge node or in
the filter's compare stage, since such a hit is already past the heads and may
still overlap an entry. With OVERLAP_ENABLE clear every hit passes and is still
entered in the window. Between hits with equal keys from different slices the
lower slice number goes first.

Rule check
----------

``mrg_rule_check`` reads the rule entry (``mrg_ram_2048x39``) and the rule's
8-bit count from one of two 128x64 two-port SRAMs (banked by rule bit 0, word
``rule[10:4]``, byte ``rule[3:1]``). It corrects single errors, compares the
count with LIMIT and writes the new count back through ``wmask_in``, one byte at
a time. Each count read is compared with every count write still in flight, up
to the whole read-to-write distance and including a write on the same edge,
and takes the youngest match. Ring count clears and the INIT clear are writes
in that compare. A dropped hit issues no count write. Forwarding covers three
writes, youngest first: the one issued from C3 in the same cycle, the one that
landed one edge earlier, and the one that landed on the read's own edge (the
register file returns the old word there). A ring COUNT write is a byte write
of 0 at its slot's C3, and each INIT clear slot is a whole-word write of 0 that
matches every byte of its word. A ring RULE write lands on its slot's C0 edge,
so the next hit reads the new entry without forwarding. The pipeline is four cycles:

=====  ===================================================================
stage  work
=====  ===================================================================
C0     rule table and count SRAM reads issued
C1     raw entry and count word registered
C2     syndrome, correction, count byte select and forwarding registered
C3     limit compare, new count, pass or drop registered; count write issued
=====  ===================================================================

Result queue
------------

``mrg_result_queue`` writes passed hits in turn into four 256x64 single-port
banks (``mrg_ram_256x64``), 1024 entries. Reads follow the same order. When a
read and a write fall on one bank in one cycle the read goes first and the
write waits one cycle in a holding register, from which it goes to its bank in
the next cycle. An entry goes to the holding register only when its write meets
a read at least four entries behind it, so a read never looks for its entry
there. Hits are admitted while fewer than 1024 entries are reserved.

An output buffer of three entries drives ``result_valid`` and ``result_event``
from registers. A bank read is issued from registered state alone (entries held
plus reads in flight), so ``result_ready`` only pops the buffer and never
reaches an SRAM pin in its cycle. Because the data comes back a cycle after the
read, a read needs room for the entries held, the reads in flight and itself.
In steady flow one entry is held and one read is in flight, so two entries
would give one result every other cycle and three give one a cycle.

Ring node and register access
-----------------------------

``mrg_ring_node`` is the ring stage of each level on ``ring_clk``. It passes
accesses to the core domain by a toggle request and acknowledge. The address,
write flag and data are held stable while a request is open, and the read data
and refused flag while an acknowledge is open, so each crossing is qualified by
a two-flop synchronizer (``mrg_sync``) of the toggle.

* The core starts an access when the synchronized request differs from its
  acknowledge and the synchronized ring reset is clear, and toggles the
  acknowledge when the access ends.
* While the core is in reset it copies the synchronized request into its
  acknowledge and sets the refused flag, so an access in flight completes as
  refused and none starts.
* The ring reset is synchronized into the core domain. The ring side clears its
  request toggle to 0 only in the fourth ring cycle of its reset, by which time
  the core sees the ring reset and copies instead of serving. The core copies
  the request into its acknowledge while it sees the ring reset, so both
  toggles settle to 0 from any start state and no loop forms.
* The synchronizer flops take no reset.

The core side of the node holds the registers below. The access registers sit
on a leaf gate of their own (``u_access_gate``), which is open during the core
reset and while the synchronized request differs from the acknowledge. That
covers every cycle in which they load, because an access ends, and a request
is refused, while the request is still open. The handshake flops, from which
the enable is built, stay on the free-running branch.

==========================================  ===========  ============================================
register                                    clock        loaded
==========================================  ===========  ============================================
``reg_valid``                               ``clk``      at the start and end of an access, core reset
``acknowledge_toggle``                      ``clk``      at the end of an access, either reset
``abandoned``                               ``clk``      at the start of an access, either reset
``reg_write``, ``reg_addr``, ``reg_wdata``  access gate  at the start of an access, core reset
``core_refused``, ``core_read_data``        access gate  at the end of an access, refusal in reset
==========================================  ===========  ============================================

Clocking and idle
-----------------

A root clock gate (``mrg_clock_gate`` around the ASAP7 ICG) next to the slice's
clock pin gates the merge tree, duplicate filter and queue. Its enable is
registered, and is high while a hit is at a lane port (judged on bit 62 alone,
before the parity check, so that waking costs no cycle of latency) or in a skid
buffer, the tree, the filter or the queue, while a link transfer is pending, during a register access, during
the core reset, and while ``scan_en`` is high. Each skid entry sits on a leaf gate of its own, opened by ``lane_valid`` for
that write slot, and the progress keys on leaf gates enabled by ``lane_valid``.
The slice registers sit on their own leaf gate, opened by a counter event or a
ring access, because the root gate is closed during idle markers. The ring
node's access registers have a leaf gate that is open only during a register
access or the core reset. Synchronizers, credit logic, gate control and the ring
node's handshake flops are on the ungated branch. Every pop or accept from the ungated
side into the gated side is qualified by the gate's latched enable, so no hit is
popped in a cycle that the gated flops do not see. Waking costs one cycle. The
reset terms open every gate, so the synchronous reset reaches every flop.

Idle means no hits, with each lane sending a marker every 256 cycles at a random
phase. A slice then sees a marker every 32 cycles, which wakes only the lane's
leaf gate, the watermark path and the link sender for a few cycles.

Latency
-------

The budget from a lane port to the write into a result bank, with no
contention, clocks stopped and every other lane's head at or above the hit:

================================================  ======
segment                                           cycles
================================================  ======
lane port to skid entry                           1
root clock gate wake-up                           1
merge tree, three levels                          3
duplicate filter                                  2
slice queue bypass and output register            2
landing register, long hop, input FIFO            3
top merge, two levels                             2
overlap filter                                    2
rule read, ECC, count read and update (C0 to C3)  4
bank write                                        1
total                                             21
================================================  ======

The top's own gates wake in parallel with the slice's. The limit is 24.

Resets
------

Each level synchronizes ``rst_n`` to ``clk`` and ``ring_rst_n`` to
``ring_clk`` with its own two-flop chains (``mrg_reset_sync``). Every flop then
takes a synchronous reset, because ASAP7 scan flops have no asynchronous reset.
The minimum lengths in the interface note cover the synchronizer, the
registered gate enable and one gated edge for ``rst_n``, and the ring reset
sequence above for ``ring_rst_n``. After the core reset the slice waits 8
cycles before it grants lane credits and the top waits 8 cycles before it grants
link credits, so that a lane or slice whose synchronizer releases a cycle later
still sees every credit.

Scan
----

Scan flops are swapped in and stitched by location after placement. Each slice
has eight ``clk`` chains and one ``ring_clk`` chain; the top stitches chain
``k`` of the four slices in series and adds four ``clk`` chains and one
``ring_clk`` chain. No chain crosses a clock domain or ends on a synchronizer's
first stage. Clock gates open on ``scan_en``.

RTL freeze
----------

The RTL is frozen from the change that put the ring node's access registers
on their own leaf gate, the last change that the routed runs called for.
Later changes reach the layout as ECOs, or reopen the freeze with a written
reason.
