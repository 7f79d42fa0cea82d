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

The design is not signed off, and RTL freeze is not declared. Both levels are
built from the checkout to GDS by `make`. The slice's whole sign-off run
ends SIGNOFF OPEN with three misses, all in `signoff/pending`: one endpoint
0.6 ps short of setup, one clock leaf over the 60 ps slew limit at TT, and
0.74% static IR drop against its 0.5% share. The top is routed with its
registers clocked later than the slices' registers, which costs every
slice-facing port path its margin (see `runs/top_route.rst`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, slice routed | 889 ps, WNS >= 0 | WNS -0.6 ps, 1 of 9,855 endpoints | s9, sign-off |
| hold, slice routed | >= 0 | +2.8 ps (func, FF), shift met | s9, sign-off |
| slice clock latency and skew | 230 ps budget | 257 ps mean at SS, skew 50 ps, port skew 17 ps | s9, sign-off |
| slice clock-pin slew at TT | <= 60 ps | 75.6 ps at 18 pins | s9, sign-off |
| slice static IR drop | <= 0.5% | 0.74% | s9, sign-off |
| slice DRC, LVS, routing | clean | 0 router violations, DRC and LVS passed | s9, sign-off |
TOP_ROWS
| results per 1000 cycles, `result_ready` high | 1000 | 1000 | `mrg_top:workload` |
| lane port to bank write | <= 24 cycles | 21 (23 to `result_event`, bank write + 2) | `make latency` |
| slice cells at synthesis | about 22,000 | 26,210 (DUP_DEPTH 4) | runs s5 |
| top cells at synthesis (slices aside) | about 17,000 | 23,548 | top synthesis |
| slice starting utilization | 54% | 54.2%, die 128.52 x 64.26 um | runs s4 |
| mutants caught, slice | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff mutants |
| line and branch coverage | 90% | slice 99.4%, 99.4%; top 99.7%, 99.7% | signoff coverage, in CI |
| no unknown control output after reset | none | none at either level | `make four-state` |

FIGURE_NOTE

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
