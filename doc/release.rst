Release 1.0
===========

Mahajanga-MRG 1.0 is the commit that carries this note. Its RTL is the one
frozen at commit ``408da30``, and its flow, constraints, sign-off
configuration and own checks are those of commit ``6669ee2``. The commits
after ``6669ee2`` up to this one change only documents and run records, so
``make`` builds and checks the same files from this commit.

Release run
-----------

The release rests on one ``make NUM_CORES=8 -j2 -k signoff`` from a clean
checkout of commit ``6669ee2`` with an empty ``build/``, standing beside the
locked copy of the limits. It started at 18:31 UTC on 2026-12-26 and ended
at 01:05 UTC on 2026-12-27 (6 h 34 min), and make exited 0. The flow ran on
8 threads, the slice's sign-off run on 6 jobs and the top's on 12.

The run built the slice and the top byte for byte as s16 and t11: every
stage database, the final netlists, the scan chain lists and the Liberty
and LEF views are identical. The SPEF and DEF files differ only in their
date lines, and the GDS files only in the date fields of their library and
structure records (compared record by record). Every figure in both
sign-off reports equals that of s16 and t11 apart from the bench's run
time, and ``--record`` left ``runs/signoff.csv`` unchanged. The README's
figures therefore needed no correction.

=================================  ==============================================
item                               release run
=================================  ==============================================
slice sign-off                     SIGNOFF PASS, 28 checks passed (``lock`` 2 of 2)
top sign-off                       SIGNOFF PASS, 29 checks passed (``lock`` 2 of 2)
setup at SS, slice and top         +6.9 ps, +8.4 ps (slices as views)
hold at FF, slice and top          +2.4 ps, +3.8 ps
flat timing, both modes            func SS WNS +4.1 ps, hold +3.8 ps at FF;
                                   shift mode passes at SS and FF
flat clock insertion and skew      573.3 ps and 92.3 ps at SS
                                   (limits 595 ps and 100 ps)
SLVT share                         slice 23.7%, top 23.2%, design 23.6% (28%)
idle standard-cell power           slice 11.78%, design 14.99% of full load
                                   (7.375 of 49.190 mW; limit 15%)
scan shift                         slice 9 chains (4,830 flops), top 14 chains
                                   (24,288 flops), no mismatch
lane port to bank write            21 cycles (23 to ``result_event``; limit 24)
hand-off views                     built by the run into ``build/handoff``
=================================  ==============================================

The hand-off views equal those built from s16 and t11 beforehand, apart
from the dates in the GDS and SPEF files and the order of the rule-table
SRAM's two ``set_timing_derate`` lines in the top's two SDC views.
``make handoff-check``, run afterwards on the release run's build, reads
the flat netlist and parasitics back and times them as the levels' own
files (SS WNS +4.06 ps, FF hold +3.78 ps, equal on both sides). Its Liberty
part fails, because the views carry no early and late derate split: 8 of
12 figures at the slice and 15 of 17 at the top differ from the layout by
more than 5 ps (up to 57.5 ps of setup at SS on the top's ``ring_in[0]``),
as the integration notes list.

Signed off
----------

Both levels end SIGNOFF PASS in one run of the machine's ``signoff``
command each, started by ``make signoff`` with nothing started by hand, and
``signoff/pending`` is empty. Every target in the README's table is met.

Open
----

- The stages before routing read the SDC before any wire is estimated, so
  their repairs count the port budgets from a register picked without wire.
- The slice's clock leaves are mended by the ECO stage (TT clock-pin slew
  50.5 ps against 60 ps at sign-off) rather than sized in the tree stage,
  and the slice has no scan-enable tree stage of its own.
- The top's ``scan_out`` keeps 50 ps of outside delay in functional mode;
  the top floorplan notes say why moving the chains' end costs more than it
  gains.
- The Liberty views carry no early and late derate split, so
  ``make handoff-liberty-check`` fails; the integration notes give the
  figures that chip timing must add.
- Mutant survivors are argued, not proved (the verification notes), and the
  top's ``all`` draw stands exactly at its bar (26 of 30).
- Margins are thin: slice hold +2.4 ps at FF, top hold +3.8 ps at FF, flat
  setup +4.1 ps, idle power 14.99% of full load against 15%.
- Figures that rest on the SRAMs' typical-only views or on the slice's
  Liberty views are estimates (the README and the integration notes).

Hand-off views
--------------

``make signoff`` writes them into ``build/handoff/mrg_slice`` and
``build/handoff/mrg_top`` (the integration notes list the files). None is
kept in the repository.
