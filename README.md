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
(see below). Both levels are built from the checkout to GDS by `make`.

The slice's whole sign-off run (s9) ends SIGNOFF OPEN with three misses, all
in `signoff/pending`: one endpoint 0.6 ps short of setup, one clock leaf over
the 60 ps slew limit at TT, and 0.74% static IR drop against its 0.5% share.
An ECO on its routed database (s10) stopped in detailed routing and is not
in the flow.

The top's clock tree now meets its budget. With its delay buffers trimmed
into a window (run t7), every register and memory of the design is clocked
480.8 to 570.4 ps after the top's pin at SS, flat, within the 595 ps and
100 ps limits (t6: 671.0 ps and 176.7 ps of skew). The top's whole sign-off
run of t7 passes DRC, LVS, routing, macros, grid, power, equivalence and the
gate-level runs, and leaves setup (-37.7 ps), hold (-24.9 ps, scan paths),
slew at 17 pins, clock-pin slew at TT (113.8 ps at 32 pins against 60 ps)
and IR drop (4.52%, on the old grid) open; its port-register skew now passes. A denser
grid is in the flow but not yet built.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, slice routed | 889 ps, WNS >= 0 | WNS -0.6 ps, 1 of 9,855 endpoints | s9, sign-off |
| hold, slice routed | >= 0 | +2.8 ps (FF, both modes) | s9, sign-off |
| slice clock latency and skew | 230 ps budget | 257 ps mean at SS, skew 50 ps, port skew 17 ps | s9, sign-off |
| slice clock-pin slew at TT | <= 60 ps | 75.6 ps at 18 pins | s9, sign-off |
| slice static IR drop | <= 0.5% | 0.74% | s9, sign-off |
| slice DRC, LVS, routing | clean | 0 router violations, DRC and LVS passed | s9, sign-off |
| core clock at SS, top routed | 889 ps, WNS >= 0 | WNS -37.7 ps, 257 endpoints, TNS -4.2 ns (slices as views; estimate) | t7, sign-off |
| hold, top routed | >= 0 | -24.9 ps at FF, 439 endpoints (scan paths into the link receivers) | t7, sign-off |
| flat timing, both levels | WNS >= 0, hold >= 0 | func SS WNS -106.4 ps (`rst_n` into `u_slice3`), hold -24.9 ps at FF | `make flat-timing` on s9 and t7 |
| clock insertion, skew (flat, SS) | <= 595 ps, <= 100 ps | 570.4 ps, 89.5 ps | `make clock-insertion` on s9 and t7 |
| SLVT share | <= 28% | slice 23.5%, top 24.3%, design 23.7% | `make slvt-share` on s9 and t7 |
| idle standard-cell power | <= 15% of full load | slice 13.8%, design 18.0% | `make idle-power` on s9 and t7 |
| top static IR drop | <= 1.5% | 4.52% (VDD), worst at `u_slice1`; new grid 0.83% in OpenROAD's analysis, not routed | t7, sign-off |
| top DRC, LVS, routing | clean | 0 router violations, DRC and LVS passed | t7, sign-off |
| top clock-pin slew at TT, port skew | <= 60 ps, within 44.5 ps of the mean | 113.8 ps at 32 pins, worst at the window counter; port skew passes at every corner | t7, sign-off |
| scan shift through every chain | all chains | slice 9 chains, top 14 chains (24,288 flops), no mismatch | `make scan-shift-slice` on s9, `scan-shift-top` on t7 |
| results per 1000 cycles, `result_ready` high | 1000 | 1000 | `mrg_top:workload` |
| lane port to bank write | <= 24 cycles | 21 (23 to `result_event`, bank write + 2) | `make latency` |
| slice cells at synthesis | about 22,000 | 26,481 (DUP_DEPTH 4; 26,210 in run s5) | synthesis of the frozen RTL |
| top cells at synthesis (slices aside) | about 17,000 | 23,519 (23,548 in run t6) | synthesis of the frozen RTL |
| slice starting utilization | 54% | 54.2%, die 128.52 x 64.26 um | runs s4 |
| mutants caught, slice | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants, frozen RTL |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | signoff mutants, frozen RTL |
| line and branch coverage | 90% | slice 99.5%, 99.5%; top 99.7%, 99.7% | signoff coverage, frozen RTL, in CI |
| no unknown control output after reset | none | none at either level | `make four-state` |

The routed figures come from runs s9 (slice) and t7 (top). s9 was built by
`make` from the RTL of commit `d60ecc0` and the flow scripts and
constraints of commit `75479be` (shift-mode constraints of commit
`58d4002`). t7 is the top of commit `3df820d`, built from the placement
of t6 with s9's views; its nine memory clock nets were then renamed on the
routed database as the later flow names them (see `runs/top_route.rst`).
Figures that rest on the slice's Liberty views or on the register files'
typical-only views are estimates. Run records are in `runs/`.

RTL freeze is declared at commit `408da30`. Its last change put the ring
node's access registers on a leaf clock gate, from the idle-power breakdown
in `runs/idle_power.rst`. Neither routed run has that change yet: both
levels are to be built again from the frozen RTL, with the top's new grid.
Until then the open items are the top's hold and setup misses and its slew
(an ECO on the routed top), the IR drop at both levels, idle power, and
the rebudget of the slice ports from flat timing.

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

    make -k signoff

This builds the slice to GDS and its hand-off views (LEF, and Liberty at
slow, fast and typical, each written in a session of its own), then the top
to GDS, and runs `signoff run` on the slice and then the top in every mode
and corner. The project's own checks follow, for the targets that `signoff`
does not measure:

| target | check |
|---|---|
| `make scan-shift-slice`, `make scan-shift-top` | shifts a pattern through every scan chain of the netlist (Verilator) |
| `make flat-timing` | both levels flat in OpenSTA, with each level's SPEF, every mode at SS and FF, and each slice port's slack in each instance |
| `make clock-insertion` | insertion delay (595 ps) and skew (100 ps) from the top's clock pin to every register |
| `make slvt-share` | SLVT share of cells at each level and over the design (28%) |
| `make idle-power` | idle standard-cell power against full load (15%), from gate-level activity of the bench's idle and workload runs |
| `make latency` | lane port to bank write (24 cycles), from the bench |

Each fails when it cannot run; `make scan-shift-broken` shows the scan check
failing on two damaged netlists. The hand-off products are in
`build/mrg_slice/` and `build/mrg_top/`: `final.gds`, `final.def`,
`final.v`, `final.spef` (one extraction, which serves both corners), the
slice's `mrg_slice.lef` and `mrg_slice_{slow,fast,typical}.lib`, and the SDC
in `constraints/`.
