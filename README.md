# Mahajanga-MRG

Mahajanga-MRG is the match-event merger of a DPI accelerator. It takes the hits
of one cluster of 32 matcher lanes, each lane in its own key order, and hands
the result writer one stream in key order at one event a cycle (72 Gb/s at
1.125 GHz). Four identical hardened merge slices (`mrg_slice`) merge eight lanes
each and drop exact duplicates. The top (`mrg_top`) merges the four slices,
drops overlapping matches, applies per-rule report limits from a 2048-entry
rule table with SEC-DED, and queues results in four SRAM banks. The design is
built in ASAP7 for 889 ps at SS, 0.63 V, 100 C.

![placed slice](runs/mrg_slice_placed.png)

The placed slice: eight lanes enter along the north edge, the two queue
register files sit in the south corners, and the link, ring, clock and scan pins
are at the middle of the south edge.

## Status

The design is not signed off. Both levels are synthesized at full size, both
benches pass with mutants run, and both levels are placed on their designed
floorplans: the slice at 128.52 x 64.26 um, the top at 575.91 x 174.42 um with
four slice instances from a view of the placed slice. No clock tree, routing,
GDS or whole `signoff run` exists yet, so every layout and timing item of
sign-off is open and listed in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, slice placed | 889 ps, WNS >= -45 ps at placement | WNS -4.1 ps, TNS -55 ps (ideal clock) | runs s5 |
| hold at FF | >= 0 | -8.9 ps before hold repair | runs s5 |
| core clock at SS, top placed | 889 ps, WNS >= -45 ps at placement | WNS -1.0 ps, TNS -4.4 ps (ideal clock, slice view; estimate) | runs t5 |
| results per 1000 cycles, `result_ready` high | 1000 | 1000 | `mrg_top:workload` |
| lane port to bank write | <= 24 cycles | 21 (23 to `result_valid`, bank write + 2) | `mrg_top:latency` |
| slice cells at synthesis | about 22,000 | 26,210 (DUP_DEPTH 4) | runs s5 |
| top cells at synthesis (slices aside) | about 17,000 | 23,548 | top synthesis |
| SLVT share | <= 28% | 22.7% (slice, placed) | runs s4 |
| slice starting utilization | 54% | 54.2%, die 128.52 x 64.26 um | runs s4 |
| mutants caught, slice | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff mutants |
| line and branch coverage | 90% | slice 99.4%, 99.4%; top 99.7%, 99.7% | signoff coverage |
| no unknown control output after reset | none | none at either level | `make four-state` |
| clock insertion, skew, IR drop, idle power, flat timing | see the specification | not measured: no clock tree or routing yet | |

The figures come from the runs named in the table, made from the RTL, constraints and flow scripts of commit `d60ecc0`.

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
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and the ASAP7 kit (`$PDK_ROOT`). `make model` also needs
rumur (Debian package `rumur`).

## Test

    bash .ci/run

This runs `signoff run --only lock,design,bench,mutants` on both levels, the
four-state reset check, the slice flow through placement with its own checks,
the floorplan and scan check, top synthesis, and `signoff run --early` on both
levels.

Other targets: `make synth-slice`, `make place-slice`, `make synth-top`,
`make abstract-slice`, `make place-top`, `make check-slice`, `make model`
(outside CI, about 12 minutes).
