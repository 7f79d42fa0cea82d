Mutant survivors
================

Sign-off draws mutants of the RTL and runs the benches on each. The figures
below are from ``signoff run --only mutants`` on the frozen RTL with the
benches of this commit. Mutant numbers are those the command prints, and they
shift when the RTL's statements move.

=========  ===========  ===========
level      all          control
=========  ===========  ===========
mrg_slice  29 of 30     18 of 20
mrg_top    26 of 30     19 of 20
=========  ===========  ===========

The slice's ``all`` draw went from 28 to 29 with the case ``fill_order`` in the
``lane_rate`` run. The top's stays exactly at its bar of 26. For the
survivors below we have an argument from the RTL that no port shows a
difference, or that the difference is one the specification does not fix.
These arguments are ours. The command's own proof gave up on them (slice 10
stops at its conflict limit), so none of them is proved.

Slice
-----

- 10, ``restart`` held at 0 in ``mrg_slice``. The root gate closes only when
  every merge node's buffer is empty, so after it opens again every node
  offers a stale progress key. Live keys start at the leaves and climb one
  level a cycle, and a node that compares two stale markers pops nothing, so
  pushes and pops are the same in every cycle.
- 105, ``access_seen`` held at 0 in ``mrg_slice_regs``. Each register access
  is served twice. Only a counter clear shows it: a count that arrives in the
  cycle after the clear is lost, as it would be with a clear one core cycle
  later. The interface note ties a write's effect to no core cycle, so a case
  that catches it would fix the design's internal handshake timing. No case
  was written.
- 107, node 3's ``right_lower`` changed for two marker heads of equal key. A
  marker head is always exactly the marker form of its key, so both children
  hold the same event, nothing is pushed and the stored key is the same.

Top
---

- 8, ``hit_arriving`` of lane 5 in ``u_slice3`` opens the root gate in extra
  cycles. Extra open cycles change no order or timing of hits.
- 9, the window gate never closes. Expiry then runs more often against the
  same minimum, which only rises, and in the design any expiry still owed
  happens before the next event's hit reaches the compare stage.
- 27, the late-flit shift in ``u_slice2``'s ring node is blocked while it
  catches up after a ring reset. That node shares its ring reset with the
  nodes before it, which send nothing valid during the reset, so its late
  buffer holds only idle flits at the top. The case ``ring/forward_delay``
  checks the delay of five ring cycles from ``ring_in`` to ``ring_out`` for
  unclaimed requests. It fails on a copy whose ``u_slice2`` node runs three
  cycles late, but not on this mutant.
- 28, ``reset_age[1]`` held at 0 in ``u_slice1``. The request toggle is not
  cleared in a ring reset, but the core copies it into the acknowledge during
  either reset, and only their equality matters. A four-state simulation
  would show an unknown toggle after power-up, which the two-state benches
  cannot.
- 104 (control), ``pair_key[2]`` in ``u_slice0`` loses its reset. It loads on
  the same edge as ``pair_valid``, which resets, so its stale value is never
  used.

Checks that no bench can hold
-----------------------------

- ``mrg_slice:idle/marker_window_end`` passes a copy of the RTL with
  ``out_valid`` on the gated clock, and so do 600 further runs of ``random``,
  ``idle`` and ``latency``. After every send the gate is open in the next
  cycle, because every event that makes a marker sendable reloads the gate's
  counter, and a repeated marker would fail every run. Only a structural check
  that ``out_valid`` is clocked from the free-running net would hold this, and
  there is none yet.
- The ring node's access gate opens in the core reset. Without that term the
  registers behind the gate keep stale values through the reset, but every
  reader waits for ``reg_valid``, which the reset clears, and the registers
  load on the edge that sets it. A copy without the term passed the slice's
  ``registers``, ``ring_reset``, ``core_reset`` and ``random`` runs. The term
  is kept because every clock gate opens in reset, and it is held by no test.
