Runs
====

Every run of the flow that reached a stage worth recording, newest last.
Timing is at the SS corner with 5% derates and 25/8 ps uncertainty. Up to
placement the clock is ideal (230 ps in the slice, 560 ps at the top) and
hold is at the FF corner before any hold repair. After the tree the clock is
propagated and hold is the worst corner after repair. Routed figures are from
the whole sign-off run on the final database (extracted parasitics). DRC
counts the deck's markers outside the rules that stock blocks break too.

===  =========  ========================  ============  ======  =======  =======  ===  ==========  ===============
run  level      change                    stage         WNS ps  TNS ps   hold ps  DRC  overflow    area um2 (util)
===  =========  ========================  ============  ======  =======  =======  ===  ==========  ===============
s1   mrg_slice  first flow, RTL partial   placement     -50.0   -2219.4  -12.7    --   not routed  5102 (61%)
s2   mrg_slice  full RTL, DUP_DEPTH 8     placement     -22.4   -814.8   -7.9     --   not routed  4757 (60%)
s3   mrg_slice  DUP_DEPTH 4               placement     -12.9   -541.6   -5.8     --   not routed  4564 (60%)
s4   mrg_slice  repair after legal.       placement     -12.1   -512.8   -5.7     --   not routed  4625 (61%)
s5   mrg_slice  duplicate-drop gate term  placement     -4.1    -55.4    -8.9     --   not routed  4545 (60%)
s6   mrg_slice  first tree, no bands      global route  -32.3   -3863    +7.9     --   0           4901 (65%)
s7   mrg_slice  bands 0.6, SLVT tree      global route  -69.6   -13672   -4.4     --   0           4817 (64%)
s8   mrg_slice  lane bands 0.45           clock tree    -63.5   -7808    +1.9     --   not routed  4834 (64%)
s9   mrg_slice  bands removed at tree     routed        -0.6    -0.6     +2.8     0    0           4817 (64%)
t1   mrg_top    first top flow            placement     -99.4   --       +14.8    --   not routed  43880 (45%)
t2   mrg_top    top chain order           placement     -1.1    -3.3     +14.8    --   not routed  43880 (45%)
t3   mrg_top    landing-register regions  placement     -330.4  -4357.6  +14.9    --   not routed  43883 (45%)
t4   mrg_top    scan_out budget in func   placement     -1.0    -4.4     +14.9    --   not routed  43880 (45%)
t5   mrg_top    scan_out 50 ps, s5 view   placement     -1.0    -4.4     +14.9    --   not routed  43880 (45%)
t6   mrg_top    s9 views, own tree        routed        -46.5   -7263    -30.1    --   0           44479 (46%)
s10  mrg_slice  ECO on s9's routing       ECO route     --      --       --       --   --          --
t7   mrg_top    tree balanced in window   routed        -37.7   -4165    -24.9    0    0           44447 (46%)
s11  mrg_slice  frozen RTL, rebudget      routed        -2.3    -10.7    -18.5    0    0           4964 (66%)
t8   mrg_top    frozen RTL, leaf repair   routed        -27.5   -1409    -11.7    0    0           44300 (45%)
s12  mrg_slice  ECO stage on s11          ECO route     -12.0   -47.5    +4.3     --   --          --
s13  mrg_slice  ECO stage in the chain    routed        +0.4    0        +2.3     0    0           4951 (66%)
t9   mrg_top    s13 views, ECO, enable    routed        -10.4   -147.8   +4.0     0    0           44280 (45%)
s14  mrg_slice  ECO reads SDC after SPEF  ECO route     -2.0    -2.0     +3.2     --   --          --
s15  mrg_slice  second ECO round          ECO stopped   --      --       --       --   --          --
s16  mrg_slice  ECO setup margin 20 ps    routed        +6.9    0        +2.4     0    0           4982 (66%)
t10  mrg_top    t9 routing, new ECO       routed        +8.4    0        +3.8     0    0           44287 (45%)
t11  mrg_top    s16 views, built by make  routed        +8.4    0        +3.8     0    0           44287 (45%)
s17  mrg_slice  leaves sized in tree      routed        +7.4    0        +2.3     0    0           4949 (65%)
t12  mrg_top    s17 views                 routed        +9.7    0        -4.3     0    0           44288 (45%)
t13  mrg_top    two hold passes           routed        +9.7    0        +3.7     0    0           44290 (45%)
t14  mrg_top    split slice views, ring   ECO route     +12.3   0        -0.5     --   0           --
s19  mrg_slice  root key marker RTL       routed        +0.9    0        -2.5     0    0           --
t15  mrg_top    on s19, 2 ps hold clean   routed        +6.7    0        +5.0     0    0           --
s20  mrg_slice  shift hold pass, pads      routed        +1.9    0        +3.4     0    0           4887 (65%)
t16  mrg_top    on s20                    routed        +6.8    0        +2.6     0    0           44115 (45%)
t17  mrg_top    balance in own window     routed        +12.6   0        +2.3     0    0           44110 (45%)
===  =========  ========================  ============  ======  =======  =======  ===  ==========  ===============

Top areas include the four slices and seven SRAMs, and the top's timing rests
on the Liberty view of the placed slice, so its figures are estimates. The
top's clock is ideal at 560 ps to its own registers and 330 ps to the slice
pins. t1 and t2 took the slice view before its clock-tree path was set to zero
and are not comparable in detail.

s5 and t5 rebuilt both levels after the slice's watermark gate gained its
duplicate-drop term (one OR term; synthesis gave 26,210 cells). The top's
``scan_out`` budget moved from 0 to 50 ps, since sign-off wants an outside
delay above 0.

s9 is the first slice with a whole sign-off run. Its placement met timing
(WNS +1.1 ps, TNS 0), the tree stage left +0.3 ps and global routing -1.3 ps.

t6 is the top placed again from the views of the routed slice s9 and taken to
GDS. Its figures are the flow's own, with extracted parasitics and the slices
as their views; flat figures are in ``flat_timing.rst``.

s10 was an ECO on the routed database of s9, to mend its one setup
endpoint and its slow clock leaf: two leaf buffers upsized and one leaf
split, four gates upsized and 78 hold buffers, after which every net whose
pins changed lost its wires. The router stopped twice in its third pass on
a pin that it could no longer reach::

  [ERROR DRT-1231] Pin u_regs/lane_errors\[2\]\[23\]$_SDFFCE_PN0P_/SE does not have access point

The second time, the wires of every cell within 1 um of a changed cell were
taken off as well (2,488 nets). The pin's flop was not changed. The ECO
stage is not in the flow, and s9 remains the slice.

t7 is t6 with the top's tree balanced into a window (the top run record).
Its figures are sign-off's (SS setup, FF hold, DRC).

s11 and t8 are both levels built by ``make signoff`` from the frozen RTL,
after the rebudget of the slice ports, with the denser grids at both levels
and the top's clock leaves repaired after the balance. Their figures are
sign-off's. s12 is the ECO stage run on s11's routing, with the stage's own
readings after extraction. It routed clean but left setup short, and s11
remains the slice.

s13 is s11's routing taken through the ECO stage, which is now part of the
chain of stages. Its whole sign-off run passes (SIGNOFF PASS, 28 checks),
and its views are the ones that t9 is built on. t9 is the top built from
them by make with the scan-enable stage, the new balance step and the ECO
stage; its whole sign-off run fails on one port budget's setup (-10.4 ps).

s14 to s16 and t10 follow from t9's miss: the ECO stage now reads the SDC
after the extracted parasitics, so that its port budgets count from the same
register as sign-off's. s14 (stage readings) showed that a 10 ps setup margin
left the slice's reset path short once the changes were routed; a second
repair round (s15) stopped in the design repair (RSZ-0074). s16 is the slice
with a 20 ps setup margin, and t10 is t9's routing taken through the new
ECO stage with s16's views, started by hand with make's settings.

t11 is the top built by ``make`` from its floorplan on s16's views, through
the ECO stage, with its sign-off run started by ``make signoff``. Its final
DEF, netlist and SPEF equal t10's, apart from their date lines, and its
sign-off figures are t10's.

A clean checkout of commit ``770705c``, with an empty ``build/``, ran
``make NUM_CORES=8 -j2 -k signoff`` in 7 h 15 min. Both levels came out
byte for byte as s16 and t11 (SPEF and DEF apart from their date lines),
both sign-off runs ended SIGNOFF PASS with every figure of s16's and t11's
reports (27 and 28 checks; ``lock`` had nothing to judge outside the folder
of the locked copy), and the own checks passed. make did not build the
hand-off, since three files written beside other results had no rule
(both scan chain lists and the flat port table); a second ``make handoff``
in that checkout built every view byte for byte as the views of t11.

The release run is a clean checkout of commit ``6669ee2``, standing beside
the locked copy of the limits, with an empty ``build/``: ``make NUM_CORES=8
-j2 -k signoff`` from 18:31 UTC on 2026-12-26 to 01:05 UTC on 2026-12-27
(6 h 34 min), make exit status 0. Both levels came out byte for byte as
s16 and t11 (SPEF and DEF apart from their date lines, GDS apart from the
date fields of its library and structure records), both sign-off runs ended
SIGNOFF PASS with 28 and 29 checks (``lock`` 2 of 2 at each) and every
figure of s16's and t11's reports, the own checks passed with t11's
figures, and make built the hand-off views, which equal those of t11 apart
from dates and the order of two ``set_timing_derate`` lines in the top's
SDC views. The release note in ``doc/`` gives its figures.

s17 and t12 are both levels built by one clean ``make NUM_CORES=8 -j2 -k
signoff`` of a candidate commit, with the slice's clock leaves sized in
its tree stage, a scan-enable tree in the slice and the global route stage
reading the SDC on its own wire estimates. The slice passed sign-off; the
top failed it on hold at FF (-4.3 ps), on a path whose coupling the ECO's
own routing had changed. t13 is t12's ECO result taken through the two
new hold passes by ``make NUM_CORES=8 -j2 -k signoff`` in the same build,
with everything before them kept by its stamps (the top run record). That
make run exited 0: both sign-off runs ended SIGNOFF PASS (28 and 29 checks),
the own checks passed and make built the hand-off views.

t14 is the top built again from its floorplan on slice views with the
derate split, on s17, with the ring clock balanced in the tree stage and
the hold passes repeated until none is needed; its row gives the flow's own
figures after the ECO stage (the top run record). Its sign-off has not run
at the time of this record. The slice's ECO stage, whose script is now
built from the steps that the hold pass shares, gave s17's database again
byte for byte.

s19 and t15 are both levels built from an empty ``build/`` on the RTL whose
slice markers bound the hits waiting in the merge tree, by ``make
NUM_CORES=12 TOP_SIGNOFF_CORES=14 -j2 -k signoff``. The slice's ECO stage
stopped twice first, with RSZ-0074 in its second design repair and then with
GRT-0116 at the end of the incremental route (2 gcells over capacity); the
stage's script was changed for each and make was started again (commit
message of ``02ef9ae``). The slice's sign-off ended SIGNOFF FAIL on one
shift-mode hold endpoint at FF (-2.5 ps, ``rst_n`` into the core reset
synchronizer), the top's on ``levels`` alone. Hold in the table is the
worst over modes. Flat timing, clock insertion (``ring_clk`` skew 49.4 ps),
SLVT share, scan shift and latency passed; idle power read 15.04% against
15%. The stages ran from 08:57 to 12:38 (slice from synthesis to the top's
final database, with the two restarts). The make run was then stopped in
``make handoff``, which had started the top again from its floorplan. Its
stamps were unchanged: the checkout's files had been written again
(same content, new dates) during the run, the split slice Liberty views
follow their scripts by date and were written again at 14:20, and the top's
floorplan stage follows those views by date.

s20 and t16 are both levels built from an empty ``build/`` by ``make
NUM_CORES=12 TOP_SIGNOFF_CORES=14 -j2 -k signoff`` at commit ``bbf197b``,
which adds the slice's shift-mode hold pass and the resizing of its clock
delay buffers (``slice_route.rst``, s19 and s20). The stages ran from
17:18 (synthesis) to 19:32 (the top's final database). s20's first
sign-off run failed on the pending row that s19 had left; run again by
hand without it, it gave SIGNOFF PASS with 28 checks. The top's own
clock balance had moved five of t16's registers onto a leaf of slice clock
pins, and the clock insertion check failed on them (``top_route.rst``, t15
and t16). The own checks on s20 and t16 were started by hand with ``make
NUM_CORES=4 -k own-checks`` on the same build while the top's sign-off
ran; make's own run of them was stopped once the top's sign-off ended, as
was the hand-off, since t16's tree is to be replaced. Its area is the signed-off cell and macro area; earlier rows
give the flow's own report.

t17 is the top on s20 from t16's placement, with the clock balance that
moves a late register only to a leaf inside its own window (commit
``ef5c302``), in a build copied from s20 and t16's. ``make NUM_CORES=8
TOP_SIGNOFF_CORES=14 -j2 -k signoff`` ran from the top's tree stage
(20:10) and stopped in the top's ECO stage, when the machine's run ended.
The same command, from a checkout of ``7ce3e3e`` (records only beyond
``ef5c302``), went on from the routed database (21:57 to 00:01) and
exited 0. The
slice's sign-off ran again in it, unchanged (SIGNOFF PASS, 28 checks, the
same figures as s20's first record). t17 ended SIGNOFF PASS with 29
checks (setup +12.6 ps at SS, hold +2.3 ps at FF). Every own check passed:
flat functional WNS +12.3 ps at SS and hold +2.3 ps at FF, clock insertion
566.2 ps with 87.6 ps of skew at SS (``ring_clk`` 355.6 ps, 50.7 ps), SLVT
share 24.1%, idle power 14.55%, scan shift through all 23 chains, 21
cycles from lane port to bank write. make built the hand-off views, and
``make handoff-check`` afterwards passed (flat read-back +12.3 ps and +2.3
ps; Liberty 12 of 12 and 17 of 17 figures within 5 ps). Its area is the
signed-off cell and macro area. The layout pictures in this folder show
s20 and t17, drawn with ``scripts/layout_picture.py`` from s20's placed
database and GDS, t17's GDS, and the top's placed database, which t16 and
t17 share.

A clean ``make NUM_CORES=12 TOP_SIGNOFF_CORES=14 -j2 -k signoff`` from an
empty ``build/`` at commit ``bc3ecf3`` (00:33 to 02:22 for the stages) gave
s20 and t17 again byte for byte: every stage's database of both levels
but the slice's global route (64 bytes shorter; the detailed route read
from it is the same), the final netlists, DEF and SPEF (date lines aside)
and the GDS of both levels (record dates aside, by
``scripts/gds_digest.py``). The top's tree stage and everything after it,
run on 8 threads for t17, came out the same on 12. Its sign-off runs and
own checks had not ended at the time of this record.

Records: ``slice_placement.rst`` (s1 to s4), ``top_placement.rst`` (t1 to
t4), ``slice_route.rst`` (s6 to s20), ``top_route.rst`` (t6 to t17),
``flat_timing.rst`` (s9 with t6 and t7, s11 with t8), ``idle_power.rst``.
