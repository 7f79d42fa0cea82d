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

The routed top (run t16; metal layers M2 to M9): the four slices stand in a row under the north edge, where the lanes
enter, the result banks and the rule table's SRAMs sit along the south edge,
and the clock, reset, ring and scan pins are on the west edge.

## Status

**Release 1.0** is the commit that carries `doc/release.rst`: both levels
signed off on runs s16 and t11, from the RTL frozen at commit `408da30`.
The release note names the run that it rests on and what stays open.

The RTL freeze is reopened at commit `5c2bc32` for one change: a slice's
marker also bounds the hits that wait in its merge tree, so that a hit
parked in one slice's tree no longer holds back a lower hit of another
slice without bound (the specification, Watermark path; bench case
`latency/parked`, whose lower hit now leaves in 22 cycles).

The design was laid out on it again in one run of `make NUM_CORES=12
TOP_SIGNOFF_CORES=14 -j2 -k signoff` from an empty `build/` at commit
`bbf197b`: slice s20 and top t16 (`runs/runs.rst`). That flow adds a
shift-mode hold pass to the slice and gives the slice's clock delay
buffers the smallest size that keeps every clock arrival within 1.5 ps
(`doc/floorplan.rst`). No ECO script or patch of an earlier layout is
needed or kept outside the flow: every repair is a stage of `make`.

The design is not signed off. On s20 and t16:

- Both levels end SIGNOFF PASS: the slice with 28 checks, the top with 29.
  The slice's first sign-off run in that make run failed only because
  `signoff/pending` still held s19's row for the shift-mode hold that s20
  mends; the row was removed and the slice's sign-off was run again by
  hand on the same build. The top's run followed it.
- `make clock-insertion` fails: `clk` reaches five registers of
  `g_link[1]`'s receiver 293 ps after the pin, against 596.7 ps at the
  latest, so insertion is 596.7 ps (595) and skew 303.6 ps (100) at SS. The
  top tree stage's balance had moved them onto a leaf of slice clock pins.
  Commit `ef5c302` mends the balance, and its tree stage, rerun on t16's
  placement, keeps every top register between 559.9 and 655.9 ps on its
  estimate; that run (t17) had not reached sign-off at this record.
- Every other target in the table below is met, idle power included
  (14.54% of full load).

The miss stands in `signoff/pending` with its figure. The make run was
stopped after the top's sign-off and the own checks, so the hand-off views
of s20 and t16 were not built.

Open besides that miss: t17's sign-off, own checks and hand-off views; the
flow's stages load both corners, so their port budgets count from a
register picked over both, where sign-off picks one at each corner (on
s19 the two were 9.3 ps apart at FF for `rst_n` in shift mode; the
slice's shift-mode pass loads FF alone for that reason); the slice port
budget table still rests on t13's flat run (`BUDGET_RUN`); the ring
clock's windows are fixed numbers that suit this placement; the top's
`scan_out` keeps 50 ps of outside delay in functional mode
(`doc/floorplan_top.rst`); the flat port table takes each pin's slack
figure, which on a few ring, scan and link pins differs from the path
reports by up to 18 ps; and the mutant survivors rest on arguments
(`doc/verification.rst`).

| target | limit | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (run again by hand once s19's pending row was removed) | s20, sign-off |
| core clock at SS, slice routed | 889 ps, WNS >= 0 | WNS +1.9 ps | s20, sign-off |
| hold, slice routed | >= 0 | func +3.4 ps at FF; shift +5.0 ps at FF | s20, sign-off |
| slice clock latency and skew | 230 ps planned inside the slice (the flat insertion below is what the requirements bound) | 254.2 ps mean at SS; skew 54.8 ps, port skew 21.7 ps | s20, sign-off |
| slice clock-pin slew at TT | <= 60 ps | 45.8 ps | s20, sign-off |
| slice static IR drop | <= 0.5% | 0.386% | s20, sign-off |
| slice DRC, LVS, routing | clean | passed | s20, sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | t16, sign-off |
| core clock at SS, top routed | 889 ps, WNS >= 0 | WNS +6.8 ps (slices as views) | t16, sign-off |
| hold, top routed | >= 0 | +2.6 ps at FF, in both modes | t16, sign-off |
| top static IR drop | <= 1.5% | 0.82% | t16, sign-off |
| top DRC, LVS, routing | clean | passed | t16, sign-off |
| top clock-pin slew at TT, port skew | <= 60 ps, within 44.5 ps of the mean | 50.8 ps; port skew 31.1 ps at SS | t16, sign-off |
| flat timing, both levels | WNS >= 0, hold >= 0 | func SS WNS +7.4 ps, hold +2.9 ps at FF; shift passes | `make flat-timing` on s20 and t16 |
| clock insertion, skew (flat, SS) | <= 595 ps, <= 100 ps | 596.7 ps, 303.6 ps: missed (pending; five registers of `g_link[1]` at 293 ps) | `make clock-insertion` on s20 and t16 |
| `ring_clk` insertion, skew (flat, SS) | <= 595 ps, <= 100 ps | 359.4 ps, 54.5 ps | `make clock-insertion` on s20 and t16 |
| SLVT share | <= 28% | slice 24.2%, top 23.1%, design 24.0% | `make slvt-share` on s20 and t16 |
| idle standard-cell power | <= 15% of full load | slice 11.30%, design 14.54% (7.114 of 48.927 mW) | `make idle-power` on s20 and t16 |
| scan shift through every chain | all chains | slice 9 chains (4,831 flops), top 14 chains (24,292 flops), no mismatch | `make scan-shift-slice`, `scan-shift-top` on s20 and t16 |
| results per 1000 cycles, `result_ready` high | 1000 | 1000 | `mrg_top:workload`, t16 sign-off |
| lane port to bank write | <= 24 cycles | 21 (23 to `result_event`); parked case 22 to `result_event` | `make latency`; `mrg_top:latency` |
| die area | slice <= 8,260 um2, top <= 100,500 um2 | 8,258.7 um2, 100,450 um2 | s20 and t16 |
| slice cells at synthesis | about 22,000 (plan estimate) | 26,163 (DUP_DEPTH 4), 19% over the estimate | s20 |
| top cells at synthesis (slices aside) | about 17,000 (plan estimate) | 23,508, 38% over the estimate | t16 |
| mutants caught, slice | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | s20 sign-off; CI runs it too |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | t16 sign-off |
| line and branch coverage | 90% | slice 99.5%, 99.5%; top 99.7%, 99.7% | signoff coverage, in CI |
| no unknown control output after reset | none | none at either level | `make four-state` |

The routed figures come from s20 and t16, built from the RTL of commit
`5c2bc32` and the flow of commit `bbf197b` in one make run on 12 threads
(signoff 1.6d); the own checks ran on the same build. Figures that rest on
the slice's Liberty views or on the SRAMs' typical-only views are
estimates. The earlier runs and their figures are in `runs/`, and the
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
