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

Final layout of run R6 (standard cells and fill in light blue, registers in
dark blue, macros in orange): unit buffer row in the middle, correlation
banks to the north, self-guided macros to the south, the monitor keep-out
empty at the southwest corner.

![routed layout](runs/lre_route.png)

## Targets and results

The table gives each target against the whole sign-off of run R6 (`make
signoff` at commit 5ba8295, with the flow of 1e50f97 and the swap ECO of
17f0f94; figures in `runs/signoff.csv`) and of the previous run R5 (commit
3bbfbd9). The records are in `runs/runs.rst`, sections 2.21 to 2.24 for R5
and 2.25 to 2.28 for R6. Every timing, power and IR figure rests on the
typical-only SRAM views and is an estimate.

| target | specification | R6, sign-off | R5, sign-off |
|---|---|---|---|
| core clock, func and bist, SS 0.63 V 100 C | 941 ps, setup slack >= 0 | -4.1 ps on 4 endpoints (unit buffer macro 5 to correlation shadow registers) | +5.3 ps |
| hold, func and bist | >= 0 at SS, TT and FF | -8.4 / -5.4 / +0.1 ps (lane accumulator chain links at SS and TT) | +11.2 / +0.7 / -17.1 ps |
| scan shift at 200 MHz | setup and hold >= 0 | setup +52.4 ps; hold -8.4 ps at SS on the same links | setup +72.5 ps; hold -17.1 ps at FF |
| port-register skew | <= 47.05 ps (5% of the period) | 29.2 ps SS, 22.5 TT, 17.8 FF | 74.8 / 71.2 / 72.9 ps |
| clock-pin slew at TT | <= 60 ps | 47.8 ps | 116.2 ps on 14 pins |
| slew, capacitance, fanout | slew <= 320 ps | no pin over (worst 316.1 ps at SS) | 9 pins over, worst 331 ps |
| core skew (sign-off) | -- | 63.3 ps | 130 ps SS (own report) |
| throughput, one luma and two chroma units | <= 120,000 cycles | 109,123 cycles (bench, RTL and netlists) | 109,123 cycles |
| BIST run over 24 macros | <= 40,000 cycles | 2,571 cycles, final netlist, every macro passes | 2,571 cycles |
| static IR drop | <= 3% per rail | VSS 1.81% (12.6 mV), VDD 1.56% (10.9 mV) | VSS 1.80%, VDD 1.56% |
| SLVT share | <= 35% of cells | 3.4% | 4.5% |
| scan chains | 16, lengths within 10% | 16 of 864 to 865 flops; shift simulation 0 of 14,890 bits wrong | same |
| standard cells (estimate) | about 50,000 | 127,123 at synthesis, 147,490 routed | 127,123 and 147,448 |
| outline, fixed at RTL freeze | 1.25:1, 52% at synthesis | die 271.026 x 216.810 um, 52.7% at synthesis, 58.6% routed | same |
| routing and DRC | no violation, signals on M1 to M7 | 0 router markers; DRC passes (0 judged markers); LVS passes | same |
| netlist against RTL | proved equal | equiv and rtl pass | pass |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF FAIL (clocks and electrical only for their stale pending rows, since removed; slack pending) | SIGNOFF FAIL |

The design is **not signed off**, and release 1.0 has not been made. What
is left is slack: setup misses by 4.1 ps where one unit buffer macro's
clock tap, chosen at the clock tree stage, arrives late after the balancing
at global route, and hold misses by up to 8.4 ps on accumulator chain links
at SS and TT. The swap ECO now also takes hold at every corner, which met
hold on a copy of the R6 routed database but has not been through the
sign-off (`runs/runs.rst`, section 2.27). The hand-off views were built from
the R6 final database by `make handoff`, and its own check passed. They are
not a release.

The RTL is frozen at commit 4a88c33 (specification, section 15.3). The cell
count is well above the plan's estimate; section 15.1 of the specification
explains why, and it stays below the sign-off's size ceiling. R6 keeps R5's
placement and changes the clock tree only: repeaters on tree nets with
slow edges, balancing in up to five passes at the clock tree stage and
again on global-route parasitics, and removal of tree buffers left without
loads (specification, section 12.2). That closed the port-register skew,
the clock-pin slew, the slew limit and the hand-off check.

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
| `make image` | `runs/lre_place.png`, the placed layout |
| `make route-image` | `runs/lre_route.png`, the final layout |
| `make cts` | `4_1_cts.odb` after the tree, `4_cts.odb` after shift-mode repair, clock arrival and skew per corner |
| `make route` | `5_1_grt.odb` after global routing and repair (or `5_1_grt_stopped.odb` when overflow or setup stops it), `5_route.odb` after detailed routing |
| `make eco` | `5_eco.odb`: threshold swaps chosen on extracted parasitics and applied to the routed database, which needs no new routing |
| `make eco-reroute` | the rerouting ECO (hold buffers, sizing and swaps, changed nets routed again); its detailed route did not converge on R4 |
| `make finish` | `6_final.odb`, `6_final.def`, `6_final.v`, `6_final.gds`, timing per mode and corner |
| `make handoff` | `build/lre/handoff`: timing model per mode and corner, abstract LEF, GDS, netlist, SPEF, SDC, chain order |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/lre.toml --record` and the project's own checks of the final layout |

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
