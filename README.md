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

The routed top (run t9, metal layers M2 to M9): the four slices stand in a
row under the north edge, where the lanes enter, the result banks and the
rule table's SRAMs sit along the south edge, and the clock, reset, ring and
scan pins are on the west edge.

## Status

The slice is signed off: its whole sign-off run on run s13 ends SIGNOFF PASS
with 28 checks passed. The top is not. Its whole sign-off run on run t9 ends
SIGNOFF FAIL: setup misses by 10.4 ps at 37 endpoints (`result_ready` into
the result queue's slot registers), which was not in `signoff/pending` when
the run started, and slew misses at 7 pins, which was. Every other check of
the top passes, DRC, LVS, crossings and `levels` among them. RTL freeze is
declared at commit `408da30`.

Both levels were built by `make` from the frozen RTL and the flow of commit
`e257361`: the slice s13 from s11's routed stages through the ECO stage that
now closes the chain, and the top t9 from s13's views in a whole run. The
top's setup miss is on a port budget: sign-off starts `result_ready`'s
445 ps at 534 ps after the clock, while the ECO stage, which read +1.6 ps,
timed it from its reference register at 522 ps. The ECO stage reads the SDC,
which picks that register from the clock arrivals, before it has the
extracted parasitics; reading it again after them is the likely fix, which
reruns both ECO stages and has not been run yet (the top run record).

In flat timing every slice port meets setup and hold in every instance; the
flat miss is the same `result_ready` path (13.2 ps). Flat clock insertion
(571.9 ps) and skew (90.7 ps), idle power (14.9% of full load) and the SLVT
share pass. The top's 7 slew misses are gate inputs that the ECO's repair
left after routing.

| target | limit | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | s13, sign-off |
| core clock at SS, slice routed | 889 ps, WNS >= 0 | WNS +0.4 ps | s13, sign-off |
| hold, slice routed | >= 0 | +2.3 ps at FF; shift mode passes | s13, sign-off |
| slice clock latency and skew | 230 ps budget | 250.7 ps mean at SS, skew 36.2 ps, port skew 19.1 ps | s13, sign-off |
| slice clock-pin slew at TT | <= 60 ps | 50.5 ps | s13, sign-off |
| slice static IR drop | <= 0.5% | 0.386% | s13, sign-off |
| slice DRC, LVS, routing | clean | 0 router violations, DRC and LVS passed | s13, sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on slack; electrical open | t9, sign-off |
| core clock at SS, top routed | 889 ps, WNS >= 0 | WNS -10.4 ps, 37 of 12,786 endpoints, TNS -147.8 ps (slices as views) | t9, sign-off |
| hold, top routed | >= 0 | +4.0 ps at FF; shift mode passes | t9, sign-off |
| top static IR drop | <= 1.5% | 0.82% | t9, sign-off |
| top DRC, LVS, routing | clean | 0 router violations, DRC and LVS passed | t9, sign-off |
| top clock-pin slew at TT, port skew | <= 60 ps, within 44.5 ps of the mean | 47.8 ps; port skew passes at every corner | t9, sign-off |
| top slew at SS | <= 320 ps | 349.8 ps at 7 pins (5 gate inputs in `u_result_queue`) | t9, sign-off |
| flat timing, both levels | WNS >= 0, hold >= 0 | func SS WNS -13.2 ps (`result_ready` into the result queue), hold +3.7 ps at FF; every slice port meets setup and hold | `make flat-timing` on s13 and t9 |
| clock insertion, skew (flat, SS) | <= 595 ps, <= 100 ps | 571.9 ps, 90.7 ps | `make clock-insertion` on s13 and t9 |
| SLVT share | <= 28% | slice 23.1%, top 22.6%, design 23.0% | `make slvt-share` on s13 and t9 |
| idle standard-cell power | <= 15% of full load | slice 11.8%, design 14.9% (7.346 of 49.2 mW) | `make idle-power` on s13 and t9 |
| scan shift through every chain | all chains | slice 9 chains, top 14 chains (24,288 flops), no mismatch | `make scan-shift-slice`, `scan-shift-top` on s13 and t9 |
| results per 1000 cycles, `result_ready` high | 1000 | 1000 | `mrg_top:workload`, t9 sign-off |
| lane port to bank write | <= 24 cycles | 21 (23 to `result_event`, bank write + 2) | `make latency` on the frozen RTL |
| die area | slice <= 8,260 um2, top <= 100,500 um2 | 8,258.7 um2 (128.52 x 64.26 um), 100,450 um2 (575.91 x 174.42 um) | s13 and t9 |
| slice cells at synthesis | about 22,000 | 26,479 (DUP_DEPTH 4) | synthesis of the frozen RTL |
| top cells at synthesis (slices aside) | about 17,000 | 23,519 | synthesis of the frozen RTL |
| mutants caught, slice | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants, s13 sign-off |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | signoff mutants, t9 sign-off |
| line and branch coverage | 90% | slice 99.5%, 99.5%; top 99.7%, 99.7% | signoff coverage, in CI |
| no unknown control output after reset | none | none at either level | `make four-state` |

The routed figures come from runs s13 (slice) and t9 (top), built by `make`
from the RTL of commit `408da30` and the flow of commit `e257361`; each
whole sign-off run was started by `make` with `--record`, so its figures are
in `runs/signoff.csv`. The top's run was made to take the slice's status
from its earlier run (`make -o build/signoff/status/mrg_slice`), since the
slice's run had just passed on the same files. Figures that rest on the
slice's Liberty views or on the SRAMs' typical-only views are estimates.
The slice's Liberty views carry no split of the early and late derates over
its own tree, so the top's sign-off reads the paths into the slices up to
about 27 ps optimistic for setup and 12 ps for hold (the integration notes);
flat timing, which passes at every slice port, is the reference there. Run
records are in `runs/`.

The mutant survivors that no bench case catches are argued, not proved, in
`doc/verification.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (merge node, ring node, wrappers), `slice/`, `top/` |
| `tb/` | self-checking benches of both levels, the reference model, SRAM models |
| `model/` | Murphi models of the lane link and merge, and of the count pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | our own OpenROAD stages after ORFS synthesis |
| `scripts/` | the flow and floorplan checks, the layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, review, constraints, floorplan, models |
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
session of its own), then the top to GDS the same way, and runs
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

`make handoff`, which `make signoff` also runs, writes the hand-off views of
each level into `build/handoff/mrg_slice` and `build/handoff/mrg_top`: the
routed GDS, the LEF, Liberty at SS, TT and FF, the netlist, its SPEF, each
mode's SDC as the routed design is timed, the scan chains, and for the top
the flat netlist with the slices expanded. `make handoff-check` reads the
flat set back against flat timing and compares each level's Liberty with
its layout. The integration notes describe the views.
