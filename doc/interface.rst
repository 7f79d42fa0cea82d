Interface
=========

This note gives what can be seen at the ports and registers of ``mrg_slice`` and
``mrg_top``, fully enough to verify the design from. Every port is sampled or
driven at the rising edge of its clock. All resets are active low and
asynchronous at the pins, and are synchronized inside each level.

Event format
------------

A 64-bit event, the same on every link and in every memory.

======  ============  ==============================================
bits    field         meaning
======  ============  ==============================================
15:0    offset        end offset of the match in the flow
35:16   flow          flow tag
45:36   length        match length
56:46   rule          rule ID
61:57   lane          lane number in the cluster, 0 to 31
62      marker        1: progress marker, carries no hit
63      parity        even parity over bits 62:0
======  ============  ==============================================

An event is good when the XOR of all 64 bits is 0.

The merge key is bits 35:0, ``{flow, offset}``. Key ``a`` is below key ``b``
when ``(a.flow - b.flow) mod 2^20`` is at least ``2^19`` (serial-number order),
or when the flows are equal and ``a.offset < b.offset`` as unsigned numbers.
Flow tags of the events in flight, markers included, span less than ``2^19``.
Two hits are exact duplicates when bits 56:0 are equal.

A hit's length is 1 to 1023. Lanes never send a hit of length 0. A hit's span
is ``[offset - length + 1, offset]``, computed as signed 17-bit
integers. A hit ``n`` overlaps an earlier hit ``e`` when both have the same flow
and rule and ``n.offset - n.length + 1 <= e.offset``. Because hits leave in key
order, ``n.offset >= e.offset`` always holds, so this is the whole test.

Slice ports (``mrg_slice``)
---------------------------

=================  =====  =====  ============================================
port               dir    width  function
=================  =====  =====  ============================================
``clk``            in     1      core clock, 889 ps
``rst_n``          in     1      core reset
``ring_clk``       in     1      ring clock, 4 ns, asynchronous to ``clk``
``ring_rst_n``     in     1      ring reset
``lane_valid``     in     8      lane ``n`` presents an event (bit ``n``)
``lane_event``     in     512    lane ``n`` event in bits ``64n+63:64n``
``lane_credit``    out    8      one-cycle pulse returns one credit to lane ``n``
``out_valid``      out    1      an event is on ``out_event``
``out_event``      out    64     event to the top
``out_credit``     in     1      one-cycle pulse returns one link credit
``ring_in``        in     10     ring flit from the previous node
``ring_out``       out    10     ring flit to the next node
``scan_en``        in     1      scan shift enable
``scan_in``        in     9      scan chain inputs, chains 0 to 7 on ``clk``,
                                 chain 8 on ``ring_clk``
``scan_out``       out    9      scan chain outputs, tied low in the RTL
=================  =====  =====  ============================================

Top ports (``mrg_top``)
-----------------------

=================  =====  =====  ============================================
port               dir    width  function
=================  =====  =====  ============================================
``clk``            in     1      core clock, 889 ps
``rst_n``          in     1      core reset
``ring_clk``       in     1      ring clock, 4 ns, asynchronous to ``clk``
``ring_rst_n``     in     1      ring reset
``lane_valid``     in     32     lane ``n`` presents an event
``lane_event``     in     2048   lane ``n`` event in bits ``64n+63:64n``
``lane_credit``    out    32     one-cycle pulse returns one credit to lane ``n``
``result_valid``   out    1      a result is on ``result_event``
``result_event``   out    64     result to the result writer
``result_ready``   in     1      the result writer takes the result
``ring_in``        in     10     ring flit from the ring controller
``ring_out``       out    10     ring flit back to the ring controller
``scan_en``        in     1      scan shift enable
``scan_in``        in     14     scan chain inputs
``scan_out``       out    14     scan chain outputs, tied low in the RTL
=================  =====  =====  ============================================

Lanes 0 to 7 go to ``u_slice0`` lanes 0 to 7, lanes 8 to 15 to ``u_slice1``,
and so on. Scan chains 0 to 7 of the top run through chain ``k`` of
``u_slice0`` to ``u_slice3`` in series, chain 8 through the four slices' ring
chains, chains 9 to 12 are the top's own ``clk`` chains and chain 13 its own
``ring_clk`` chain.

Lane link
---------

A lane sends one event in a cycle by raising ``lane_valid`` with the event on
``lane_event``. Each event, hit or marker, good or bad, takes one credit. A lane
holds no credit after the core reset. Taking P0 as the first ``clk`` edge that
samples ``rst_n`` high at the pin, the slice grants each lane three credits by
``lane_credit`` pulses sampled high at P10, P11 and P12. A lane must never send without a credit, and it must send nothing while
``rst_n`` is asserted.

Credits come back as follows.

* A good hit is written to the lane's skid buffer. Its credit returns after the
  hit is popped into the merge tree.
* A good marker writes the lane's progress key and takes no skid slot. Its
  credit returns in the next cycle.
* An event with bad parity is dropped and counted in ``LANE_PARITY_ERRORS``.
  Its credit returns in the next cycle.

``lane_credit`` carries at most one pulse a cycle. When two credits fall due in
one cycle, the later one is held and sent in the next free cycle. A lane whose
hits keep being popped can send an event in every cycle.

A marker on ``out_event`` has bit 62 set, its key in bits 35:0, every other
field 0 and correct parity. Markers inside the merge trees carry no parity and
never leave a level.

Each lane must send its events in non-decreasing key order, markers included.
A marker carries the lowest key that the lane may still send. A hit may carry
the same key as the marker before it. Bits 61:36 of a lane marker are ignored,
except by the parity check.

Slice to top link
-----------------

The slice sends one event a cycle at most by raising ``out_valid``. Every
event, hit or marker, takes one of eight credits. The top grants the eight
credits by ``out_credit`` pulses on eight consecutive cycles, starting 8 cycles
after its own reset ends. It returns a credit two cycles after each hit that it
takes from its input FIFO, and one in the cycle after each marker lands. When
two fall due together one waits, and ``out_credit`` carries at most one pulse
a cycle. Hits leave the slice in key order. A marker is sent only when the
duplicate filter and the queue hold no hit, and carries a key at or below every
hit that the slice can still send, those waiting in its merge tree included, so
it never passes a hit.

Result link
-----------

``result_valid`` and ``result_event`` are driven from registers. A result moves
when ``result_valid`` and ``result_ready`` are both high at a rising edge. While
``result_valid`` is high and ``result_ready`` is low, ``result_event`` is held.
Once high, ``result_valid`` stays high until the result is taken, and it is
low while the core is in reset. Results are hits only; no marker leaves
``mrg_top``. Results leave in key order. The order of hits with equal keys is
free.

With ``result_ready`` held high and hits arriving at the lanes at full rate,
one result leaves in every cycle.

Latency
-------

A hit that meets no contention, entering a lane whose slice and top pipeline
clocks are stopped, with every other lane's head already at or above its key,
is written to a result bank at most 24 cycles after the cycle in which it was
presented at the lane port. With ``result_ready`` high and the result queue
empty, it appears on ``result_event`` at most 2 cycles after the bank write, so
at most 26 cycles after it was presented. It meets no contention when no other
hit with a key at or below its own is inside the design, the result queue has
room, and no INIT sweep or ring access to RULE or COUNT is under way.

Ring
----

The register ring is a chain of ring nodes on ``ring_clk``: ``ring_in`` of
``mrg_top`` feeds the top's own node (hop 0), whose output feeds ``u_slice0``
(hop 1), then ``u_slice1``, ``u_slice2`` and ``u_slice3`` (hop 4), whose
output is ``ring_out`` of ``mrg_top``. Each node adds one ``ring_clk`` cycle.

A flit is 10 bits.

====  ==========================================
bit   meaning
====  ==========================================
9     valid
8     first flit of a packet
7:0   byte
====  ==========================================

A packet is seven valid flits on consecutive cycles, the first with bit 8 set.
A flit with bit 9 clear is idle, and no node claims it.

======  =================================================================
byte    content
======  =================================================================
0       header: bit 7 response, bit 6 write, bit 5 refused (responses),
        bits 5:0 hop count (requests)
1, 2    register address, low byte first
3 to 6  data, low byte first
======  =================================================================

A node that receives a request header with hop count 0 claims the packet. It
forwards nothing of it, performs the access in the core domain, and then sends
a response packet: header ``{1, write, refused, 00000}``, the same address, and
the register's value for a read or the written data for a write. Every other
packet is forwarded with a request's hop count reduced by one. A request that
no node claims leaves ``ring_out`` of ``mrg_top`` with its hop count reduced by
five.

A node is busy from the header that it claims until the last flit of its
response has been sent. Flits that reach a busy node are discarded. The ring
controller therefore sends a request only when the previous one has come back.
The last flit of a response leaves the node at most 40 ``ring_clk`` cycles
after the last flit of its request, when the ring access meets no wait for a
pipeline slot (see the rule table below).

The refused bit is set when the core domain was in reset for the access. A
refused access has no effect and a refused read returns 0. An access whose
core cycle ended before the core reset reached the node is answered normally
and its effect stands, so an answered access always has its effect and a
refused one never has.

A claimed packet is taken as the header and the next six cycles, without a
look at their valid bits, except while the node runs late after a ring reset,
when every flit of a request must be valid. Hop counts count down modulo 64. A
valid flit that is not a first flit and reaches an idle node is forwarded
unchanged.

The ring reset reaches a node through its two-flop synchronizer, two
``ring_clk`` cycles after the pin. So that a request whose first flit arrives
in the first cycle after ``ring_rst_n`` rises at the pin is served, the node
keeps the last three flits that arrive before its own reset ends and handles
them afterwards. It then runs up to three cycles late until ``ring_in`` falls
idle. Flits that arrive earlier in the reset are discarded. A request whose
header arrives in the last ring cycle before ``ring_rst_n`` rises at the pin
may be served or discarded, and one whose header arrives earlier is discarded.

Slice registers
---------------

Word addresses, 32-bit data. Counters wrap, are cleared by the core reset and
are cleared by a write of any value. An address not listed reads 0 and ignores
writes. A write to a counter in the same cycle as a count event wins, so the
counter reads 0 afterwards.

======================  ==================  =======  ==========================================
address                 name                access   content
======================  ==================  =======  ==========================================
0x0000                  ID                  RO       0x4D52_4701
0x0001                  CONTROL             RW       bit 0 DUP_ENABLE (reset 1): the duplicate
                                                     filter drops duplicates; other bits read 0
0x0010 + n              LANE_HITS           counter  good hits accepted from lane ``n``
0x0018 + n              LANE_PARITY_ERRORS  counter  events dropped for bad parity, lane ``n``
0x0020                  DUP_DROPS           counter  hits dropped as exact duplicates
0x0021                  OUT_HITS            counter  hits sent to the top
======================  ==================  =======  ==========================================

Top registers
-------------

================  ==================  =======  =========================================
address           name                access   content
================  ==================  =======  =========================================
0x0000            ID                  RO       0x4D52_4700
0x0001            CONTROL             RW       bit 0 OVERLAP_ENABLE (reset 1), bit 1
                                               LIMIT_ENABLE (reset 1), bits 14:8
                                               ECC_TEST_MASK (reset 0), bit 15 ECC_TEST
                                               (reset 0); other bits read 0
0x0002            ECC_CORRECTED       counter  rule reads with a corrected single error
0x0003            ECC_UNCORRECTABLE   counter  rule reads with a double error
0x0004            LIMIT_DROPS         counter  hits dropped at their rule's limit
0x0005            OVERLAP_DROPS       counter  hits dropped as overlaps
0x0006            RESULTS             counter  results taken at the result port
0x0007            INIT                RW       write: bit 0 starts a clear of all counts,
                                               bit 1 a fill of the rule table with
                                               RULE_FILL; read: bit 0 clear busy, bit 1
                                               fill busy
0x0008            RULE_FILL           RW       entry written by a fill (reset 0)
0x0800 + r        RULE[r]             RW       rule entry ``r``, 0 to 2047
0x1000 + r        COUNT[r]            RW       read: count of rule ``r``; write of any
                                               value: count cleared to 0
================  ==================  =======  =========================================

Counters behave as in the slice.

A CONTROL write, in either level, takes effect between two hits, for each bit
at one point of the hit order inside the access. Which hits in flight see the
old value is free.

The rule table and counts are not reset. They must be written, or filled and
cleared by INIT, after power-up.

Rule entry: bits 7:0 LIMIT, bits 31:8 stored and read back with no effect.

Rule table and counts
---------------------

Each entry is stored with a (39,32) SEC-DED code. Bits 31:0 hold the data,
bits 37:32 check bits ``c0`` to ``c5`` and bit 38 the overall parity. Check bit
``ci`` is the XOR of the data bits selected by mask ``Mi``:

====  ============
bit   mask
====  ============
c0    0x56AA_AD5B
c1    0x9B33_366D
c2    0xE3C3_C78E
c3    0x03FC_07F0
c4    0x03FF_F800
c5    0xFC00_0000
====  ============

Bit 38 makes the XOR of all 39 bits 0. (Data bit ``k`` sits at position ``k``-th
non-power-of-two from 3 upwards of an extended Hamming code.) On a read, the
syndrome is the stored check bits XOR the ones recomputed, and ``p`` is the XOR
of all 39 stored bits.

=========  =============  ================================================
``p``      syndrome       outcome
=========  =============  ================================================
0          0              no error
1          any            single error: a syndrome that names a data
                          position flips that bit, any other syndrome
                          leaves the data as read; counted in ECC_CORRECTED,
                          except that a syndrome above 38 is uncorrectable
0          not 0          double error: counted in ECC_UNCORRECTABLE
=========  =============  ================================================

The corrected entry is not written back. A hit whose rule entry has an
uncorrectable error is dropped and counted in ECC_UNCORRECTABLE only.

With ECC_TEST set, every rule write (ring or fill) stores the check bits and
parity XORed with ECC_TEST_MASK (bit 8 of CONTROL flips ``c0``, bit 14 the
parity). This is how single and double errors are made for test. A fill
writes each entry with RULE_FILL, ECC_TEST and ECC_TEST_MASK as they stand when
it writes that entry.

Each hit that passes the overlap filter reads its rule's entry and count. With
LIMIT_ENABLE set and a correctable entry, the hit passes when its count is below
LIMIT, and the count then rises by one. Otherwise the hit is dropped and counted
in LIMIT_DROPS, and the count stays. So a count never passes its limit, and a
rule with LIMIT 0 reports nothing. With LIMIT_ENABLE clear every hit with a
correctable entry passes and no count changes.

Hits, ring accesses, count clears and the INIT sweeps meet on the rule table
and the counts. They are ordered as follows.

* Hits update counts in the order in which they leave the overlap filter. Each
  hit sees the count left by every hit before it, however close.
* A ring access to RULE or COUNT takes one pipeline slot. It takes the first
  cycle in which no hit enters the rule stage. After it has waited 16 cycles,
  the overlap filter output is held for one cycle to free a slot. The access
  acts between the hits before and after its slot: a hit after a COUNT clear
  counts from 0, and a hit after a RULE write uses the new entry.
* An INIT sweep holds all hits from the cycle after the write until it ends.
  It starts once the hits already in the count pipeline have written their
  counts, so a clear takes 128 to 131 cycles and a fill 2048 to 2051. With both
  bits set, the fill and clear run together. A write to INIT while a sweep runs
  is ignored. Ring accesses to RULE and COUNT wait for the sweep's end, and the
  16 cycles of waiting count from the start of the access.
* ECC_CORRECTED and ECC_UNCORRECTABLE count every read of the rule table, by a
  hit or by the ring, but not the writes of a fill. A single error whose
  syndrome names a check or parity bit counts as corrected with the data
  unchanged. A ring read of RULE returns the corrected data, or the stored data
  bits when the error is uncorrectable.

Result queue
------------

Passed hits enter a queue of 1024 entries in four single-port banks, written
and read in turn. The queue is first in, first out. When the queue is full,
the top's merge stops, and backpressure reaches the slices through the link
credits, and the lanes through the lane credits.

Resets
------

``rst_n`` and ``ring_rst_n`` are independent. Each level synchronizes each of
them with its own chain. Minimum lengths: ``rst_n`` 16 ``clk`` cycles,
``ring_rst_n`` 12 ``ring_clk`` cycles, measured with both clocks running.

A core reset (``rst_n`` alone):

* clears every register of the core domain, the counters and CONTROL among
  them, and empties the skid buffers, merge trees, filters, queues and link
  credit counters. Hits inside are lost.
* The lanes must be held in reset by the same ``rst_n``, so that they hold no
  credit. Credits are granted again 8 cycles after the slice leaves reset.
* ``result_valid`` is low while in reset.
* A ring access in flight completes with the refused bit set and no effect. A
  ring access that arrives during the reset is refused the same way.
* The rule table and counts keep their contents. An INIT sweep in progress
  stops.

A ring reset (``ring_rst_n`` alone):

* clears every ring node's state. Flits inside a node are lost, ``ring_out``
  carries no valid flit, and flits at ``ring_in`` are discarded.
* A core access already started completes with its effect, and its response is
  lost. No access is started during the reset or by leaving it. A request that
  reaches the node while that access still runs waits for it to end.
* Hit traffic is not affected.

A request whose first flit arrives in the first cycle after either reset ends
is served normally.
