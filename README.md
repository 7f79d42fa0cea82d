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

The routed top (run t17; metal layers M2 to M9): the four slices stand in a row under the north edge, where the lanes
enter, the result banks and the rule table's SRAMs sit along the south edge,
and the clock, reset, ring and scan pins are on the west edge.

## Status

**Release 1.0** is the commit that carries `doc/release.rst`: both levels
signed off on runs s16 and t11, from the RTL frozen at commit `408da30`.
The release note names the run that it rests on and what stays open.

The RTL freeze is reopened at commit `5c2bc32` for one change: a slice's
marker also bounds the hits that wait in its merge tree, so that a hit
parked in one slice's tree does not hold back a lower hit of another
slice (the specification, Watermark path; bench case `latency/parked`,
whose lower hit leaves in 22 cycles).

The design is signed off on slice s20 and top t17 (`runs/runs.rst`):
both levels end SIGNOFF PASS (28 and 29 checks), and every own check in
the table below passes. s20 and t17's stages up to placement were built
from an empty `build/` by `make NUM_CORES=12 TOP_SIGNOFF_CORES=14 -j2 -k
signoff` at commit `bbf197b`; t17 from its tree stage on, both sign-off
runs, the own checks and the hand-off views by `make NUM_CORES=8
TOP_SIGNOFF_CORES=14 -j2 -k signoff` at commit `ef5c302` (the flow
differs from `bbf197b` only in the top's clock balance, which takes a leaf
only inside the moved register's own window). `make handoff-check` passes
on that build. One `make NUM_CORES=12 TOP_SIGNOFF_CORES=14 -j2 -k signoff`
from an empty `build/` at commit `bc3ecf3` gave both levels again byte for
byte in their final databases, netlists, DEF, SPEF and GDS (date lines and
record dates aside); its sign-off runs and own checks had not ended at this
record. No ECO script or patch of an earlier layout is needed or
kept outside the flow: every repair is a stage of `make`.

Open:

- Thin margins: slice setup +1.9 ps at SS, top hold +2.3 ps at FF, idle
  power 14.55% against 15%.
- The flow's stages load both corners, so their port budgets count from a
  register picked over both, where sign-off picks one at each corner (on
  s19 the two were 9.3 ps apart at FF for `rst_n` in shift mode; the
  slice's shift-mode pass loads FF alone for that reason).
- The ring clock's windows are fixed numbers that suit this placement.
- The top's `scan_out` keeps 50 ps of outside delay in functional mode
  (`doc/floorplan_top.rst`).
- The flat port table takes each pin's slack figure, which on a few ring,
  scan and link pins differs from the path reports by up to 18 ps (read
  on t13).
- The mutant survivors rest on arguments (`doc/verification.rst`).

| target | limit | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | s20, sign-off |
| core clock at SS, slice routed | 889 ps, WNS >= 0 | WNS +1.9 ps | s20, sign-off |
| hold, slice routed | >= 0 | func +3.4 ps at FF; shift +5.0 ps at FF | s20, sign-off |
| slice clock latency and skew | 230 ps planned inside the slice (the flat insertion below is what the requirements bound) | 254.2 ps mean at SS; skew 54.8 ps, port skew 21.7 ps | s20, sign-off |
| slice clock-pin slew at TT | <= 60 ps | 45.8 ps | s20, sign-off |
| slice static IR drop | <= 0.5% | 0.386% | s20, sign-off |
| slice DRC, LVS, routing | clean | passed | s20, sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | t17, sign-off |
| core clock at SS, top routed | 889 ps, WNS >= 0 | WNS +12.6 ps (slices as views) | t17, sign-off |
| hold, top routed | >= 0 | +2.3 ps at FF, in both modes | t17, sign-off |
| top static IR drop | <= 1.5% | 0.82% | t17, sign-off |
| top DRC, LVS, routing | clean | passed | t17, sign-off |
| top clock-pin slew at TT, port skew | <= 60 ps, within 44.5 ps of the mean | 51.3 ps; port skew 26.6 ps at SS | t17, sign-off |
| flat timing, both levels | WNS >= 0, hold >= 0 | func SS WNS +12.3 ps, hold +2.3 ps at FF; shift passes | `make flat-timing` on s20 and t17 |
| clock insertion, skew (flat, SS) | <= 595 ps, <= 100 ps | 566.2 ps, 87.6 ps | `make clock-insertion` on s20 and t17 |
| `ring_clk` insertion, skew (flat, SS) | <= 595 ps, <= 100 ps | 355.6 ps, 50.7 ps | `make clock-insertion` on s20 and t17 |
| SLVT share | <= 28% | slice 24.2%, top 23.7%, design 24.1% | `make slvt-share` on s20 and t17 |
| idle standard-cell power | <= 15% of full load | slice 11.30%, design 14.55% (7.114 of 48.905 mW) | `make idle-power` on s20 and t17 |
| scan shift through every chain | all chains | slice 9 chains (4,831 flops), top 14 chains (24,292 flops), no mismatch | `make scan-shift-slice`, `scan-shift-top` on s20 and t17 |
| results per 1000 cycles, `result_ready` high | 1000 | 1000 | `mrg_top:workload`, t17 sign-off |
| lane port to bank write | <= 24 cycles | 21 (23 to `result_event`); parked case 22 to `result_event` | `make latency`; `mrg_top:latency` |
| die area | slice <= 8,260 um2, top <= 100,500 um2 | 8,258.7 um2, 100,450 um2 | s20 and t17 |
| slice cells at synthesis | about 22,000 (plan estimate) | 26,163 (DUP_DEPTH 4), 19% over the estimate | s20 |
| top cells at synthesis (slices aside) | about 17,000 (plan estimate) | 23,508, 38% over the estimate | t17 |
| mutants caught, slice | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | s20 sign-off; CI runs it too |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | t17 sign-off |
| line and branch coverage | 90% | slice 99.5%, 99.5%; top 99.7%, 99.7% | signoff coverage, in CI |
| no unknown control output after reset | none | none at either level | `make four-state` |

The routed figures come from s20 and t17, built from the RTL of commit
`5c2bc32` in the two make runs named above (signoff 1.6d); the own checks
ran on the same build. Figures that rest on the slice's Liberty views or on
the SRAMs' typical-only views are estimates. The earlier runs and their
figures are in `runs/`, and the
mutant survivors are argued, not proved, in `doc/verification.rst`.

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

This builds the slice to GDS, through its ECO stage on the routed database
and a hold pass in shift mode, and its views: the LEF, and Liberty at slow, fast and typical, each written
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
