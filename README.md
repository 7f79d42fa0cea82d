# Mahajanga-MRG

Mahajanga-MRG is the match-event merger of a DPI accelerator. It takes the hits
of one cluster of 32 matcher lanes, each lane in its own key order, and hands
the result writer one stream in key order at one event a cycle (72 Gb/s at
1.125 GHz). Four identical hardened merge slices (`mrg_slice`) merge eight lanes
each and drop exact duplicates. The top (`mrg_top`) merges the four slices,
drops overlapping matches, applies per-rule report limits from a 2048-entry
rule table with SEC-DED, and queues results in four SRAM banks. The design is
built in ASAP7 for 889 ps at SS, 0.63 V, 100 C.

![routed slice](runs/mrg_slice_routed.png)

The routed slice (metal layers M2 to M7): eight lanes enter along the north
edge, the two queue register files sit in the south corners, and the link,
ring, clock and scan pins are at the middle of the south edge.

## Status

The design is not signed off. RTL freeze is declared at commit `408da30`
(see below). Both levels were built from the frozen RTL by `make signoff`
(runs s11 and t8), after one rebudget of the slice ports from flat timing.

The slice's whole sign-off run (s11) ends SIGNOFF OPEN with 25 checks passed
and two open, both in `signoff/pending`: setup 2.3 ps short at 8 lane-input
endpoints, hold 18.5 ps short at FF on one lane path that the flow's hold
repair left, and 20 clock pins over the 60 ps slew limit at TT (66.7 ps).
Its IR drop now passes (0.39%, from 0.74%) with M5 straps at 2.16 um over
the register files. An ECO stage (`make eco-slice`, not yet in the chain of
stages) routes clean on s11 and mends hold and the clock leaves, but leaves
setup 12.0 ps short.

The top's whole sign-off run (t8) ends SIGNOFF OPEN with 25 checks passed.
DRC, LVS, routing, macros, grid, IR drop (0.82%, from 4.52% on the old
grid), clocks (the worst clock pin 37.0 ps at TT, from 113.8 ps), power,
equivalence and the gate-level runs pass. Open, all in `signoff/pending`:
setup 27.5 ps short at 97 endpoints and hold 11.7 ps short at FF at 119
(the link receivers), slew at 178 pins (nearly all on one `scan_en` net),
`levels` (the slice is open) and the crossings check as a `tool:` row.

After the rebudget every slice port meets setup in every instance in flat
timing, and `rst_n` into `u_slice3` has 156 ps to spare (-106.4 ps before).
The flat misses left are the top's own paths, one lane input's hold in
`u_slice0`, and the clock insertion and skew, which five late top registers
now break. Idle power is 15.7% of full load over the design (18.0% before
the ring node's access gate), against 15%.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, slice routed | 889 ps, WNS >= 0 | WNS -2.3 ps, 8 of 9,856 endpoints, TNS -10.7 ps | s11, sign-off |
| hold, slice routed | >= 0 | -18.5 ps at FF, 5 endpoints (one lane path); shift mode passes | s11, sign-off |
| slice clock latency and skew | 230 ps budget | 250 ps mean at SS, skew 41 ps, port skew 19 ps | s11, sign-off |
| slice clock-pin slew at TT | <= 60 ps | 66.7 ps at 20 pins | s11, sign-off |
| slice static IR drop | <= 0.5% | 0.39% | s11, sign-off |
| slice DRC, LVS, routing | clean | 0 router violations, DRC and LVS passed | s11, sign-off |
| core clock at SS, top routed | 889 ps, WNS >= 0 | WNS -27.5 ps, 97 of 12,786 endpoints, TNS -1.4 ns (slices as views; estimate) | t8, sign-off |
| hold, top routed | >= 0 | -11.7 ps at FF, 119 endpoints (scan paths in the link receivers) | t8, sign-off |
| top static IR drop | <= 1.5% | 0.82% | t8, sign-off |
| top DRC, LVS, routing | clean | 0 router violations, DRC and LVS passed | t8, sign-off |
| top clock-pin slew at TT, port skew | <= 60 ps, within 44.5 ps of the mean | 37.0 ps; port skew passes at every corner | t8, sign-off |
| top slew at SS | <= 320 ps | 0.67 ns at 178 pins (`scan_en` into `g_link[3]`) | t8, sign-off |
| flat timing, both levels | WNS >= 0, hold >= 0 | func SS WNS -27.1 ps (the top's own paths), hold -11.7 ps at FF; every slice port meets setup, one misses hold by 3.9 ps | `make flat-timing` on s11 and t8 |
| clock insertion, skew (flat, SS) | <= 595 ps, <= 100 ps | 607.6 ps, 118.9 ps (five top registers after 595 ps) | `make clock-insertion` on s11 and t8 |
| SLVT share | <= 28% | slice 23.2%, top 22.6%, design 23.1% | `make slvt-share` on s11 and t8 |
| idle standard-cell power | <= 15% of full load | slice 11.8%, design 15.7% | `make idle-power` on s11 and t8 |
| scan shift through every chain | all chains | slice 9 chains, top 14 chains (24,288 flops), no mismatch | `make scan-shift-slice`, `scan-shift-top` on s11 and t8 |
| results per 1000 cycles, `result_ready` high | 1000 | 1000 | `mrg_top:workload` |
| lane port to bank write | <= 24 cycles | 21 (23 to `result_event`, bank write + 2) | `make latency` |
| slice cells at synthesis | about 22,000 | 26,479 (DUP_DEPTH 4) | synthesis of the frozen RTL |
| top cells at synthesis (slices aside) | about 17,000 | 23,519 (23,548 in run t6) | synthesis of the frozen RTL |
| slice starting utilization | 54% | 54.2%, die 128.52 x 64.26 um | runs s4 |
| mutants caught, slice | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants, frozen RTL |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | signoff mutants, frozen RTL |
| line and branch coverage | 90% | slice 99.5%, 99.5%; top 99.7%, 99.7% | signoff coverage, frozen RTL, in CI |
| no unknown control output after reset | none | none at either level | `make four-state` |

The routed figures come from runs s11 (slice) and t8 (top), built by
`make -j2 -k signoff` from the RTL of commit `408da30` and the flow and
constraints of commit `239e300` (the top's clock leaf repair), with the
rebudget of commit `9da65c1`. The top's sign-off run was started by hand
with `--record` after make had built it, so its figures went into
`runs/signoff.csv`. Figures that rest on the slice's Liberty views or on the
register files' typical-only views are estimates. Run records are in
`runs/`.

RTL freeze is declared at commit `408da30`. Its last change put the ring
node's access registers on a leaf clock gate, from the idle-power breakdown
in `runs/idle_power.rst`. The open items are the slice's lane paths and clock
leaves (the ECO stage), the top's setup and hold misses, its `scan_en` slew
and its few late clock leaves, and idle power (smaller ungated clock buffers
at both levels).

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
