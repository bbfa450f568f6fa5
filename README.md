# Nichel-LRE

Nichel-LRE is the loop-restoration parameter estimator of an AV1 encoder pipe.
For each 64x64 luma unit and its two 32x32 chroma units it computes the
symmetric Wiener filter taps and, for all 16 self-guided parameter sets, the
projection coefficients and squared errors, from source and post-CDEF
samples. It is one flat block in ASAP7 at 1.0625 GHz, with 24 SRAM macros,
memory BIST, full scan and clock gating.

The design is **not signed off**. The state of each target is in the table
below and the open items are listed in `signoff/pending`.

## Layout

Routed layout of run R1 (cells and fill in blue, macros in orange): unit
buffer row in the middle, correlation banks to the north, self-guided macros
to the south, the monitor keep-out empty at the southwest corner.

![routed layout](runs/lre_route.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, func | 941 ps | WNS -5.2 ps after placement (estimate, ideal clock) | P4 |
| core clock, bist mode | 941 ps | WNS -2.7 ps after placement (estimate, ideal clock) | P4 |
| throughput, one luma and two chroma units | <= 120,000 cycles | 109,123 cycles | bench `workload` on RTL |
| BIST run over 24 macros | <= 40,000 cycles | 2,571 cycles | bench on RTL |
| standard cells (estimate) | about 50,000 | 125,671 at synthesis, 129,433 placed | P4 |
| outline | 1.25:1, 52% at synthesis | core 268.326 x 214.650 um, 51.97% | P3 |
| SLVT share | <= 35% of cells | 0.5% | P4 |
| scan chains | 16, lengths within 10% | 16 chains of 843 to 844 flops, shift simulation passes | P4 |
| static IR drop | <= 3% per rail | not run yet | |
| setup after global route, all modes (flow SDC) | 941 ps | WNS -29.9 ps at SS (estimate) | R1 |
| hold after global route | >= 0 | +4.6 ps at FF, +5.6 ps at SS (estimate) | R1 |
| routed timing, func, SS / FF (extracted) | 941 ps, hold >= 0 | setup -13.3 ps, hold -0.4 / -8.6 ps (estimate) | R1 |
| routed timing, bist | 941 ps, hold >= 0 | setup -13.7 ps, hold -0.4 / -8.6 ps (estimate) | R1 |
| routed timing, shift | 5 ns, hold >= 0 | setup +23.7 ps, hold -545.8 / -330.8 ps | R1 |
| routing | no violation, M1 to M7 | 0 router markers, 0 unrouted nets, nothing on M8 and M9 | R1 |
| sign-off timing, every mode and corner | SIGNOFF PASS | FAIL: slack, clocks, electrical, sdc (see signoff/pending); whole run not made yet | R1 |

The cell count is well above the plan's estimate; the specification, section
15, explains why, and it stays below the sign-off's size ceiling.
Figures that rest on the typical-only SRAM views are estimates.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

`.ci/run` calls it. It runs the model's self-test and checks that the
generator still writes the committed cases, the correlation array unit test,
`signoff run signoff/lre.toml --only lock,design,bench,coverage,mutants`, the
four-state simulation with `res_ready` held low, and then the flow through
global placement (placed without timing to keep CI short) with the placement
checks of every mode, `signoff run --early` on that database, and the
floorplan check.

## Building

| command | result |
|---|---|
| `make synth` | `build/lre/1_synth.v` and cells per unit |
| `make floorplan` | `2_floorplan.odb`: outline, macros, pins, keep-out, grid, scan flops |
| `make place` | `3_place.odb`, `3_place.v`, scan chain order, timing by mode |
| `make scan-check` | chain balance and tracing, Vt share, shift simulation |
| `make image` | `runs/lre_place.png` |
| `make cts` | `4_cts.odb`, clock arrival and skew per corner |
| `make route` | `5_1_grt.odb` after global routing and repair, `5_route.odb` after detailed routing |
| `make finish` | `6_final.odb`, `6_final.def`, `6_final.v`, `6_final.gds`, timing per mode and corner |

Each stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | testbench and unit tests |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow library |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, limits and pending list |
| `runs/` | run table, run records, layout picture |
