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

Both levels pass sign-off as the current flow builds them. The slice's
whole sign-off run on run s17 ends SIGNOFF PASS with 28 checks passed, and
the top's on run t13 ends SIGNOFF PASS with 29 checks passed. The project's
own checks pass on the pair: flat timing in both modes at SS and FF, flat clock
insertion and skew, the SLVT share, idle power, scan shift through every
chain and the latency. RTL freeze is declared at commit `408da30`, and
`signoff/pending` is empty.

s17 and t13 come from the flow of commit `abac3e7`, which sizes the slice's
clock leaves in its tree stage, gives the slice a scan-enable tree, has
the global route stage read the SDC on its own wire estimates, and runs two
hold passes after the top's ECO. A clean `make NUM_CORES=8 -j2 -k signoff`
of a candidate with the first three built s17 and t12 (t12 failed sign-off
on hold at FF, -4.3 ps); `make` in that build with the hold passes then
built t13 from t12's ECO result, every earlier stage kept by its stamp, and
ran both sign-off runs, the own checks and the hand-off (`runs/runs.rst`).
No clean checkout of `abac3e7` has been built from an empty `build/` yet.

Release 1.0 rests on s16 and t11. One `make NUM_CORES=8 -j2 -k signoff`
from a clean checkout of commit `6669ee2` with an empty `build/`, beside
the locked copy of the limits, took 6 h 34 min and exited 0. It built both levels byte for byte as s16 and
t11 (SPEF and DEF apart from their date lines, GDS apart from the date
fields of its records), both sign-off runs ended SIGNOFF PASS (28 and 29
checks, `lock` passing at both) with every figure of s16's and t11's
reports, the own checks passed with the figures of the release note, and
make built the hand-off views. The commits from `6669ee2` to `737b2fe`
change documents, run records, checks and the hand-off views' derate split,
not the flow; the flow changes after them give s17 and t13. An earlier clean run of commit `770705c` gave the same levels and
sign-off results but stopped before the hand-off on three files without a
make rule (`runs/runs.rst`).

The ECO stage reads the SDC after the extracted parasitics: the SDC's
port budgets count from the register nearest the mean clock arrival, which
it picks when it is read, and t9's stage had picked it without wire, 12 ps
early, so that it read +1.6 ps where sign-off read -10.4 ps. With the same
pick, the stage and sign-off agree on t10 and t11 (+8.4 ps both), within
0.6 ps on s16 and within 0.1 ps on t13. The setup repair works to a 20 ps margin, since the routing of the
stage's own changes cost untouched paths up to 8 ps (s14), and the design
repair takes a 20% slew margin at the top (the top run record). The
routing of the ECO's changes also alters the coupling of the nets beside
them, which cost an untouched top path 9.7 ps of hold in t12, so the top's
ECO is followed by two hold passes, each on the routed and extracted result
of the stage before it (t13).

Open: the placement and tree stages still read the SDC before any wire is
estimated (the global route stage now reads it again on its estimates);
the slice's tree stage over-splits the two leaves that take the register
files' clock pins, because its estimate does not follow a split net (the
slice run record, s17); the ECO stage's script still holds its own copy
of the steps that the hold pass takes from `flow/common/eco_steps.tcl`,
because changing it builds both levels again: the top's view stamp hashes
the slice's SPEF, whose date line is new whenever the slice's final stage
runs again; the hold pass runs a fixed two times, not until no endpoint is
left under its margin; the top's `scan_out` keeps 50 ps of outside delay in
functional mode, since the chains end in `u_slice3` (`doc/floorplan_top.rst`
says why moving their end costs more than it gains); the flow's own slice
Liberty views, which the top is built and signed off with, carry no early
and late derate split (below); and the mutant survivors rest on arguments,
not proofs (`doc/verification.rst`). Since release 1.0 the hand-off Liberty
views carry the derate split, and `make handoff-liberty-check` passes on
them (the integration notes; on s16 and t11, and on s17 and t13).

Margins are thin in places: slice hold +2.3 ps at FF, top hold +3.7 ps at
FF, flat setup +5.2 ps (`lane_valid[6]` into `u_slice1`), and idle power
14.93% against 15% (s17 and t13).

| target | limit | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | s17, sign-off |
| core clock at SS, slice routed | 889 ps, WNS >= 0 | WNS +7.4 ps | s17, sign-off |
| hold, slice routed | >= 0 | +2.3 ps at FF; shift mode passes | s17, sign-off |
| slice clock latency and skew | 230 ps budget | 252.4 ps mean at SS, skew 37.0 ps, port skew 19.5 ps | s17, sign-off |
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
| SLVT share | <= 28% | slice 23.8%, top 22.7%, design 23.6% | `make slvt-share` on s17 and t13 |
| idle standard-cell power | <= 15% of full load | slice 11.73%, design 14.93% (7.388 of 49.488 mW) | `make idle-power` on s17 and t13 |
| scan shift through every chain | all chains | slice 9 chains, top 14 chains (24,288 flops), no mismatch | `make scan-shift-slice`, `scan-shift-top` on s17 and t13 |
| results per 1000 cycles, `result_ready` high | 1000 | 1000 | `mrg_top:workload`, t13 sign-off |
| lane port to bank write | <= 24 cycles | 21 (23 to `result_event`, bank write + 2) | `make latency` on the frozen RTL |
| die area | slice <= 8,260 um2, top <= 100,500 um2 | 8,258.7 um2 (128.52 x 64.26 um), 100,450 um2 (575.91 x 174.42 um) | s17 and t13 |
| slice cells at synthesis | about 22,000 | 26,479 (DUP_DEPTH 4) | synthesis of the frozen RTL |
| top cells at synthesis (slices aside) | about 17,000 | 23,519 | synthesis of the frozen RTL |
| mutants caught, slice | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (18 of 20 at release 1.0) | `signoff run --only design,bench,mutants,coverage` on the slice with the current bench; CI runs it too |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | signoff mutants, t13 sign-off |
| line and branch coverage | 90% | slice 99.5%, 99.5%; top 99.7%, 99.7% | signoff coverage, in CI |
| no unknown control output after reset | none | none at either level | `make four-state` |

The routed figures come from runs s17 (slice) and t13 (top), from the RTL
of commit `408da30` and the flow of commit `abac3e7`; the own checks ran in
the same `make signoff` as both sign-off runs (above). Release 1.0's figures
(s16 and t11) are in its release note. The slice's control mutant figure
has risen since the release, with a bench case added after it. Both whole
sign-off runs were started by one `make signoff` with `--record`, the top's
after the slice's, so their figures are in `runs/signoff.csv`. The flow stages ran on 8
threads. Figures that rest on the slice's Liberty views or on the SRAMs'
typical-only views are estimates. The flow's slice Liberty views carry no
split of the early and late derates over the slice's own tree, so the top's
sign-off reads the paths into the slices optimistic for setup and hold (up
to 47 ps and 12.5 ps at the slice inputs on s16, the integration notes);
flat timing, which passes at every slice port, is the reference there. The
hand-off views carry the split. Run records are in `runs/`.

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
and its views (LEF, and Liberty at slow, fast and typical, each written in a
session of its own), then the top to GDS the same way, with two hold
passes after its ECO stage, and runs
`signoff run --record` on the slice and then the top in every mode and
corner. Each run writes its figures to `runs/signoff.csv`. With `-j2` the
slice's run overlaps the top's flow. Each run's exit status goes to
`build/signoff/status/`, so the top's run follows the slice's whatever its
outcome. The flow runs on 8 threads (`NUM_CORES`), the slice's sign-off on 6
and the top's on 12. Stages rerun when the content of their inputs changes,
not their dates. The project's own checks follow, for the targets that
`signoff` does not measure:

| target | check |
|---|---|
| `make scan-shift-slice`, `make scan-shift-top` | shifts a pattern through every scan chain of the netlist (Verilator) |
| `make flat-timing` | both levels flat in OpenSTA, with each level's SPEF, every mode at SS and FF, and each slice port's slack in each instance |
| `make clock-insertion` | insertion delay (595 ps) and skew (100 ps) from the top's clock pin to every register |
| `make slvt-share` | SLVT share of cells at each level and over the design (28%) |
| `make idle-power` | idle standard-cell power against full load (15%), from gate-level activity of the bench's idle and workload runs |
| `make latency` | lane port to bank write (24 cycles), from the bench |

Each fails when it cannot run; `make scan-shift-broken` shows the scan check
failing on two damaged netlists.

`make handoff`, which `make signoff` runs after the own checks (its budget
table reads their flat timing run), writes the hand-off views of
each level into `build/handoff/mrg_slice` and `build/handoff/mrg_top`: the
routed GDS, the LEF, Liberty at SS, TT and FF with the early and late
derate split added to its arcs, the netlist, its SPEF, each
mode's SDC as the routed design is timed, the scan chains, and for the top
the flat netlist with the slices expanded. `make handoff-check` reads the
flat set back against flat timing and compares each level's Liberty with
its layout. The integration notes describe the views.
