# Mahajanga-MRG

Mahajanga-MRG is the match-event merger of a DPI accelerator. It takes the hits
of one cluster of 32 matcher lanes, each lane in its own key order, and hands
the result writer one stream in key order at one event a cycle (72 Gb/s at
1.125 GHz). Four identical hardened merge slices (`mrg_slice`) merge eight lanes
each and drop exact duplicates. The top (`mrg_top`) merges the four slices,
drops overlapping matches, applies per-rule report limits from a 2048-entry
rule table with SEC-DED, and queues results in four SRAM banks. The design is
built in ASAP7 for 889 ps at SS, 0.63 V, 100 C.

![routed top](runs/mrg_top_routed.png)

The routed top (run t13; metal layers M2 to M9): the four slices stand in a row under the north edge, where the lanes
enter, the result banks and the rule table's SRAMs sit along the south edge,
and the clock, reset, ring and scan pins are on the west edge.

## Status

**Release 1.0** is the commit that carries `doc/release.rst`: both levels
signed off, every target in the table below met, and the hand-off views
built by `make signoff`. The release note names the run that it rests on
and what stays open.

The current flow builds the top, and signs it off, on slice views that
carry the early and late derate split over the slice's own tree, made by
the slice's own make rules. The slice's whole sign-off run on run s17 ends SIGNOFF PASS with 28
checks passed. The top of the current flow, run t14, is built from its
floorplan on those views through its ECO stage (setup +12.3 ps at SS and
hold -0.5 ps at FF in the stage's own figures, before its hold passes);
its hold passes and its sign-off run were still running at this commit.
The table's top figures and the own checks' figures are still those of
t13, the top of the previous flow, built and signed off on views without
the split (SIGNOFF PASS, 29 checks passed). RTL freeze is declared at
commit `408da30`, and `signoff/pending` is empty.

s17 is the slice of the current flow: its ECO stage, whose script is now
built from the steps that the hold pass shares, ran again on s17's routing
and gave a database byte for byte equal to s17's. t14 is the top of the
current flow on s17, built by `make NUM_CORES=12 TOP_SIGNOFF_CORES=14 -j2 -k
signoff` in a copy of the t13 build. That make run was stopped in global
routing to take the ring clock's balance into the tree stage, and a second
one continued from the tree stage (`runs/top_route.rst`). No clean checkout
of the current flow has been built from an empty `build/` yet, so release
1.1 waits for that run.

Release 1.0 rests on s16 and t11. One `make NUM_CORES=8 -j2 -k signoff`
from a clean checkout of commit `6669ee2` with an empty `build/`, beside
the locked copy of the limits, took 6 h 34 min and exited 0. It built both levels byte for byte as s16 and
t11 (SPEF and DEF apart from their date lines, GDS apart from the date
fields of its records), both sign-off runs ended SIGNOFF PASS (28 and 29
checks, `lock` passing at both) with every figure of s16's and t11's
reports, the own checks passed with the figures of the release note, and
make built the hand-off views (`runs/runs.rst`).

The ECO stage reads the SDC after the extracted parasitics: the SDC's
port budgets count from the register nearest the mean clock arrival, which
it picks when it is read, and t9's stage had picked it without wire, 12 ps
early, so that it read +1.6 ps where sign-off read -10.4 ps. With the same
pick, the stage and sign-off agree on t10 and t11 (+8.4 ps both), within
0.6 ps on s16 and within 0.1 ps on t13. The setup repair works to a 20 ps
margin, since the routing of the stage's own changes cost untouched paths
up to 8 ps (s14), and the design repair takes a 20% slew margin at the top
(the top run record). The routing of the ECO's changes also alters the
coupling of the nets beside them, which cost an untouched top path 9.7 ps
of hold in t12, so the top's ECO is followed by hold passes, each on the
routed and extracted result of the one before, until a pass finds no
endpoint under the 5 ps margin. The flow times both corners in one
session, so the SDC picks one budget register for both, where sign-off
picks one at each corner: on t13 that put the flow 1.5 ps optimistic on
the hold of the path from `scan_in[11]` (the top floorplan notes), which
the margin covers.

Open: release 1.1 needs the top of the current flow signed off on the
split views (t14, above), the own checks on it, among them the flat
insertion and skew of `ring_clk` after its new balance and the idle power
after it, and then one clean build of the release commit from an empty
`build/`. `make clock-insertion` now holds `ring_clk` to the same 595 ps
and 100 ps as `clk`, and t13 misses that bound (skew 120.0 ps). The slice's
tree stage still over-splits the two leaves that take the register files'
clock pins and reads the SDC before it estimates the legalized nets; both
are mended in run s18 (the slice run record, SIGNOFF PASS with hold
+0.64 ps at FF) but are not in the flow yet, since they change the slice
and the top would be built on it again. The
ring clock's windows are fixed numbers that suit this placement. The flat
port table takes each pin's slack figure, which on a few ring, scan and
link pins differs from the path reports by up to 18 ps. The top's
`scan_out` keeps 50 ps of outside delay in functional mode, since the
chains end in `u_slice3` (`doc/floorplan_top.rst` says why moving their
end costs more than it gains), and the mutant survivors rest on arguments,
not proofs (`doc/verification.rst`). The hand-off Liberty views carry the
derate split, and `make handoff-liberty-check` passes on them (the
integration notes; on s16 and t11, and on s17 and t13).

Margins are thin in places: slice hold +2.3 ps at FF, top hold +3.7 ps at
FF, flat setup +5.2 ps (`lane_valid[6]` into `u_slice1`), and idle power
14.93% against 15% (s17 and t13).

| target | limit | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | s17, sign-off |
| core clock at SS, slice routed | 889 ps, WNS >= 0 | WNS +7.4 ps | s17, sign-off |
| hold, slice routed | >= 0 | +2.3 ps at FF; shift mode passes | s17, sign-off |
| slice clock latency and skew | 230 ps planned inside the slice (the flat insertion below is what the requirements bound) | 252.4 ps mean at SS, 22 ps over the plan; skew 37.0 ps, port skew 19.5 ps | s17, sign-off |
| slice clock-pin slew at TT | <= 60 ps | 20.3 ps | s17, sign-off |
| slice static IR drop | <= 0.5% | 0.386% | s17, sign-off |
| slice DRC, LVS, routing | clean | 0 router violations, DRC and LVS passed | s17, sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | t13, sign-off |
| core clock at SS, top routed | 889 ps, WNS >= 0 | WNS +9.7 ps (slices as views) | t13, sign-off |
| hold, top routed | >= 0 | +3.7 ps at FF; shift mode passes | t13, sign-off |
| top static IR drop | <= 1.5% | 0.83% | t13, sign-off |
| top DRC, LVS, routing | clean | 0 router violations, DRC and LVS passed | t13, sign-off |
| top clock-pin slew at TT, port skew | <= 60 ps, within 44.5 ps of the mean | 49.3 ps; port skew 29.3 ps at SS (44.5 ps allowed) | t13, sign-off |
| top slew at SS | <= 320 ps | no pin over the limit | t13, sign-off |
| flat timing, both levels | WNS >= 0, hold >= 0 | func SS WNS +5.2 ps (`lane_valid[6]` into `u_slice1`), hold +3.8 ps at FF; every slice port meets setup and hold | `make flat-timing` on s17 and t13 |
| clock insertion, skew (flat, SS) | <= 595 ps, <= 100 ps | 570.3 ps, 88.9 ps | `make clock-insertion` on s17 and t13 |
| `ring_clk` insertion, skew (flat, SS) | <= 595 ps, <= 100 ps | 420.3 ps, 120.0 ps: skew over the limit (the current flow's ring balance not yet measured flat) | `make clock-insertion` on s17 and t13 |
| SLVT share | <= 28% | slice 23.8%, top 22.7%, design 23.6% | `make slvt-share` on s17 and t13 |
| idle standard-cell power | <= 15% of full load | slice 11.73%, design 14.93% (7.388 of 49.488 mW) | `make idle-power` on s17 and t13 |
| scan shift through every chain | all chains | slice 9 chains, top 14 chains (24,288 flops), no mismatch | `make scan-shift-slice`, `scan-shift-top` on s17 and t13 |
| results per 1000 cycles, `result_ready` high | 1000 | 1000 | `mrg_top:workload`, t13 sign-off |
| lane port to bank write | <= 24 cycles | 21 (23 to `result_event`, bank write + 2) | `make latency` on the frozen RTL |
| die area | slice <= 8,260 um2, top <= 100,500 um2 | 8,258.7 um2 (128.52 x 64.26 um), 100,450 um2 (575.91 x 174.42 um) | s17 and t13 |
| slice cells at synthesis | about 22,000 (plan estimate) | 26,479 (DUP_DEPTH 4), 20% over the estimate | synthesis of the frozen RTL |
| top cells at synthesis (slices aside) | about 17,000 (plan estimate) | 23,519, 38% over the estimate | synthesis of the frozen RTL |
| mutants caught, slice | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (18 of 20 at release 1.0) | `signoff run --only design,bench,mutants,coverage` on the slice with the current bench; CI runs it too |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | signoff mutants, t13 sign-off |
| line and branch coverage | 90% | slice 99.5%, 99.5%; top 99.7%, 99.7% | signoff coverage, in CI |
| no unknown control output after reset | none | none at either level | `make four-state` |

The routed figures come from runs s17 (slice) and t13 (top), from the RTL
of commit `408da30` and the flow of commit `abac3e7`; the own checks ran in
the same `make signoff` as both sign-off runs. Release 1.0's figures (s16
and t11) are in its release note. The slice's control mutant figure has
risen since the release, with a bench case added after it. Both whole
sign-off runs were started by one `make signoff` with `--record`, the top's
after the slice's, so their figures are in `runs/signoff.csv`. The flow
stages ran on 8 threads. Figures that rest on the slice's Liberty views or
on the SRAMs' typical-only views are estimates. t13 was built and signed
off on slice views without the split of the early and late derates over
the slice's own tree, so its sign-off reads the paths into the slices
optimistic for setup and hold (on t13, up to 38 ps of setup at SS and 9 ps
of hold at FF at the lane inputs against flat timing, `make
slice-port-slack`); flat timing, which passes at every slice port, is the
reference there. The current flow builds the top on views with the split.
Run records are in `runs/`.

The mutant survivors that no bench case catches are argued, not proved, in
`doc/verification.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (merge node, ring node, wrappers), `slice/`, `top/` |
| `tb/` | self-checking benches of both levels, the reference model, SRAM models |
| `model/` | Murphi models of the lane link and merge, and of the count pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the project's OpenROAD stages after ORFS synthesis |
| `scripts/` | the flow and floorplan checks, the layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, review, constraints, floorplan, models, release note |
| `runs/` | runs table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA (`sta`), Yosys
with `read_slang`, Verilator, KLayout and the ASAP7 kit (`$PDK_ROOT`). The
idle-power check builds the slice bench with Debian's Verilator
(`/usr/bin/verilator`, package `verilator`), because the newer Verilator on
the path stops with an internal error when it traces that bench. `make model`
also needs rumur (Debian package `rumur`).

## Test

    bash .ci/run

This runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the four-state reset check, the slice flow through placement with
its own checks, the floorplan and scan check, top synthesis, and
`signoff run --early` on both levels.

## Build and sign-off

    make -j2 -k signoff

This builds the slice to GDS, through its ECO stage on the routed database,
and its views: the LEF, and Liberty at slow, fast and typical, each written
in a session of its own and then given the early and late derate split over
the slice's own tree. The top is then built to GDS the same way on those
views, with hold passes after its ECO stage until one finds nothing under
its margin, and `signoff run --record` runs on the slice and then the top
in every mode and corner. Each run writes its figures to
`runs/signoff.csv`. With `-j2` the slice's run overlaps the top's flow.
Each run's exit status goes to `build/signoff/status/`, so the top's run
follows the slice's whatever its outcome. The flow runs on 8 threads by
default (`NUM_CORES`), the slice's sign-off on 6 and the top's on 12
(`SLICE_SIGNOFF_CORES`, `TOP_SIGNOFF_CORES`); a run repeats exactly only on
the same counts. Stages rerun when the content of their inputs changes,
not their dates, and the date lines of SPEF and GDS files do not count.
The project's own checks follow, for the targets that `signoff` does not
measure:

| target | check |
|---|---|
| `make scan-shift-slice`, `make scan-shift-top` | shifts a pattern through every scan chain of the netlist (Verilator) |
| `make flat-timing` | both levels flat in OpenSTA, with each level's SPEF, every mode at SS and FF, and each slice port's slack in each instance |
| `make clock-insertion` | insertion delay (595 ps) and skew (100 ps) from the top's `clk` and `ring_clk` pins to every register on each |
| `make slvt-share` | SLVT share of cells at each level and over the design (28%) |
| `make idle-power` | idle standard-cell power against full load (15%), from gate-level activity of the bench's idle and workload runs |
| `make latency` | lane port to bank write (24 cycles), from the bench |

Each fails when it cannot run; `make scan-shift-broken` shows the scan check
failing on two damaged netlists.

`make slice-port-slack` times the top with the slice's Liberty views at SS
and FF and sets the setup and hold slack at every slice pin beside the flat
table of `make flat-timing`. `make budget-table` writes the slice's port
budget table (`doc/budget_table.rst`) from committed flat port tables, and
`make budget-table-check` fails when the table of the run that it names
(`BUDGET_RUN`) differs from the flat timing run in `build/`.

`make handoff`, which `make signoff` runs after the own checks (its budget
table reads their flat timing run), writes the hand-off views of
each level into `build/handoff/mrg_slice` and `build/handoff/mrg_top`: the
routed GDS, the LEF, Liberty at SS, TT and FF with the early and late
derate split added to its arcs, the netlist, its SPEF, each
mode's SDC as the routed design is timed, the scan chains, and for the top
the flat netlist with the slices expanded. `make handoff-check` reads the
flat set back against flat timing and compares each level's Liberty with
its layout. The integration notes describe the views.
