Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second set of cases was
raised later against the plan and the requirements alone, with nothing run.
Each row gives the failing case, its severity, the fix that went into the
specification (or the reason for none), and the test or run that covers it.
Bench cases are named as ``LEVEL:RUN/CASE``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slice with no hits never clocks its tree, so no raised watermark
       reaches the top, and a hit from another slice waits without bound.
     - serious
     - Watermark path outside the root gate, on leaf gates, sending the
       minimum of the lane heads as a marker; per-slice progress keys at the
       top that take no FIFO slot.
     - message model; ``mrg_top:latency/one_slice``; ``mrg_slice:latency`` (marker after the last hit)
   * - R2
     - After a lane's last hit pops, its head falls back to an older
       watermark, so an equal-key hit on another lane waits for the next
       marker.
     - minor
     - One progress key per lane, written by every accepted event; a hit pops
       against an equal-key marker.
     - message model; ``mrg_top:latency/equal_keys``; ``mrg_slice:latency`` (equal keys)
   * - R3
     - Watermarks reset to flow 0 make live keys look older after a core
       reset near the tag wrap.
     - serious
     - Every progress key has a valid bit cleared by reset; an invalid head
       blocks its node.
     - ``mrg_top:resets/core_at_wrap``, ``mrg_top:resets/core_at_a0000``; ``mrg_slice:core_reset``
   * - R4
     - The root gate's enable register resets to 0, so the synchronous reset
       never reaches gated flops.
     - serious
     - Gate enables include the core reset and ``scan_en``; leaf gates open in
       reset; minimum reset length of 16 cycles covers it.
     - ``mrg_top:resets/idle``; ``mrg_slice:core_reset`` (idle reset); gate-level runs from random starts are not run yet
   * - R5
     - A reset of one domain alone makes the ring handshake start or replay an
       access.
     - serious
     - Synchronizer flops take no reset; the core copies the request toggle
       while in reset or while it sees the ring reset; a refused flag in the
       response.
     - ``mrg_top:ring/ring_reset``, ``mrg_top:ring/core_reset``; ``mrg_slice:ring_reset``
   * - R6
     - Markers took no credit, so a parity error on bit 62 loses or steals a
       credit, and a lane could send into a slice in reset.
     - serious
     - Every event takes a credit; markers and bad events return theirs the
       next cycle; credits are granted only after reset.
     - message model; ``mrg_top:flow/parity``; ``mrg_slice:parity``
   * - R7
     - The first hit into an idle slice is popped before the gated flops see
       an edge, and link credits return to a stopped clock.
     - serious
     - Pops and accepts across a gate are qualified by its registered enable;
       the link credit counter is on the ungated branch; landing registers on
       leaf gates enabled by ``out_valid``.
     - message model; ``mrg_top:latency/gaps``, ``mrg_top:latency/isolated``; ``mrg_slice:latency``
   * - R8
     - Forwarding only back-to-back count updates misses a same-word read two
       or three cycles behind a write.
     - serious
     - Each count read is compared with every write in flight, including a
       same-edge write, youngest wins; clears count as writes; byte writes
       through the mask.
     - count pipeline model; ``mrg_top:rules/count_distances``, ``mrg_top:rules/count_clear``
   * - R9
     - One output register behind a one-cycle SRAM read gives one result every
       other cycle.
     - serious
     - Two-entry output buffer, bank reads issued from registered state alone.
     - ``mrg_top:flow/ready_patterns``, ``mrg_top:workload`` (1000 results per 1000 cycles)
   * - R10
     - An 8-bit count wraps after 256 hits and a limited rule reports again.
     - minor
     - A count stops at its limit; limits are 255 at most.
     - count pipeline model; ``mrg_top:rules/limits``
   * - R11
     - At 100 x 50 um and 54%, 22,000 cells do not fit in the slice.
     - serious
     - Slice about 110 x 55 um from about 0.10 um2 a cell; top about 515 x
       175 um.
     - slice placement run (runs record) and the floorplan check in CI
   * - R12
     - Top flops behind a gate at the slice branch point land near the
       595 ps insertion limit.
     - minor
     - Top gates branch off the trunk before the slice branch point; clock
       estimated on M5 RC.
     - ``make clock-insertion`` on the routed design: 671 ps at SS in run t6, with the top's registers clocked after the slices'; 570.4 ps and 89.5 ps of skew in run t7, after the top's delay buffers were trimmed into a window (flat timing record)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The head of an empty lane was the larger of its watermark and its last
       popped key. After half the tag space of markers only, the old key
       compares as larger and hits leave out of order. Stale progress keys in
       the tree age the same way while the root gate is closed.
     - serious
     - The head of an empty lane is its progress key, written by every
       accepted event. Tree nodes mark their progress keys stale in the first
       cycle after the root gate opens.
     - ``mrg_top:wrap/stale_keys_slice``, ``mrg_top:wrap/stale_keys_top``; ``mrg_slice:dup_wrap`` (markers over half the tag space)
   * - S2
     - A marker that follows a slice's last hit takes the tree and is lost when
       the root gate closes, so the top waits on an idle slice.
     - serious
     - The watermark path also runs for 8 cycles after the last hit leaves,
       and its gate and the link sender's stay open until the risen minimum
       is sent.
     - ``mrg_slice:latency`` (marker after the last hit, within 24 cycles)
   * - S3
     - In a ring reset, loading the request toggle from the synchronized
       acknowledge forms a loop that starts accesses without end.
     - serious
     - The request toggle clears to 0 in the fourth ring cycle of the reset;
       the core copies instead of serving while it sees the ring reset.
     - ``mrg_top:ring/ring_reset``; ``mrg_slice:ring_reset``
   * - S4
     - A core reset leaves the lanes holding credits, which then overflow the
       skid buffers; a lane released a cycle late misses a credit pulse.
     - serious
     - The lanes are reset by the same ``rst_n`` and hold no credit after it;
       the slice waits 8 cycles after reset before granting credits.
     - ``mrg_slice:core_reset`` (lanes restarting late); credit grants checked after every reset in both benches
   * - S5
     - Duplicate and overlap windows never expire, so a flow tag used again
       2^20 flows later drops a genuine hit.
     - serious
     - Window entries have valid bits, cleared once the watermark has passed
       their flow, also while the pipeline clock is stopped.
     - ``mrg_top:wrap/tag_wrap``; ``mrg_slice:dup_wrap``; ``mrg_top:rules/overlap_slice_behind``
       (no entry expires while one slice's head is still in its flow)
   * - S6
     - Found later by reasoning about the gate terms. A hit dropped as a
       duplicate after the slice's last hit has left restarts no gate
       window, so a watermark raised just behind it waits for the next lane
       event.
     - serious
     - The watermark gate also reopens for 8 cycles when a hit is dropped as
       a duplicate.
     - ``mrg_slice:latency`` (marker after a dropped duplicate), which failed
       before the fix
   * - S7
     - Found later against the bench. A hit parked in a slice's merge tree
       behind a lower marker on the other side of the root stopped that
       slice's markers, since a watermark sample counted only while no hit
       was beyond the skid buffers, so a lower hit of another slice waited
       without bound.
     - serious
     - While hits have been in the tree, the watermark is the root node's
       progress key, counted when the duplicate filter and the queue hold
       no hit.
     - ``mrg_top:latency/parked``, which failed before the fix
