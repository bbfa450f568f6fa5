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

Final layout of run R4 (standard cells and fill in light blue, registers in
dark blue, macros in orange): unit buffer row in the middle, correlation
banks to the north, self-guided macros to the south, the monitor keep-out
empty at the southwest corner.

![routed layout](runs/lre_route.png)

## Targets and results

The table gives each target against the whole sign-off of run R4 (the
current flow, routed to GDS with the threshold-swap ECO, `make signoff` at
commit 14843cc, SIGNOFF OPEN: every failure is on the pending list, figures in `runs/signoff.csv`) and of the
earlier run R1 (`runs/runs.rst`, section 2.7 for R1 and sections 2.15 to
2.20 for R4). Every timing,
power and IR figure rests on the typical-only SRAM views and is an estimate.

| target | specification | R4, sign-off | R1, sign-off |
|---|---|---|---|
| core clock, func and bist, SS 0.63 V 100 C | 941 ps, setup slack >= 0 | +5.1 ps (15 threshold swaps on the routed database) | -14.4 ps |
| hold, func and bist | >= 0 at SS, TT and FF | +10.4 / +9.0 / -1.3 ps (one endpoint at FF) | -0.4 / -3.5 / -8.6 ps |
| scan shift at 200 MHz | setup and hold >= 0 | setup -25.6 ps (`scan_en` tree), hold -5.9 ps at FF (10 chain links) | hold -498.5 ps, removal -545.6 ps |
| port-register skew | <= 47.05 ps (5% of the period) | 64.6 ps SS, 56.0 TT, 52.3 FF (`clk` port registers) | -- |
| clock-pin slew at TT | <= 60 ps | 104.5 ps on 31 pins behind one gate | 154.6 ps on 84 pins |
| slew, capacitance, fanout | slew <= 320 ps | 27 pins over at SS, 35 at FF, worst 378.5 ps, all on one 77-load net | 18 pins, 341.7 ps |
| core skew (own report) | -- | 136 ps SS, 102 ps FF | 92 ps SS |
| throughput, one luma and two chroma units | <= 120,000 cycles | 109,123 cycles (bench, RTL and netlists) | 109,123 cycles |
| BIST run over 24 macros | <= 40,000 cycles | 2,571 cycles, final netlist, every macro passes | 2,571 cycles |
| static IR drop | <= 3% per rail | VSS 2.12% (14.8 mV), VDD 1.60% | VSS 4.86%, VDD 2.9% |
| SLVT share | <= 35% of cells | 5.5% | 3.8% |
| scan chains | 16, lengths within 10% | 16 of 864 to 865 flops; shift simulation 0 of 14,890 bits wrong | 16 of 843 to 844 |
| standard cells (estimate) | about 50,000 | 127,123 at synthesis, 148,417 routed | 124,920 and 139,889 |
| outline, fixed at RTL freeze | 1.25:1, 52% at synthesis | die 271.026 x 216.810 um, 52.7% at synthesis, 58.9% routed | same die |
| routing and DRC | no violation, signals on M1 to M7 | 0 router markers, LVS passes, DRC: 100 markers of M7.W.2 on the M7 straps | DRC and LVS pass |
| netlist against RTL | proved equal | equiv and rtl pass | rtl failed on register names |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF OPEN (drc, slack, clocks, electrical pending) | SIGNOFF FAIL |

The design is **not signed off**, and release 1.0 has not been made. The
hand-off views were built from the R4 final database by `make handoff` and
passed its own check; they are not a release.

The RTL is frozen at commit 4a88c33 (specification, section 15.3). The cell
count is well above the plan's estimate; section 15.1 of the specification
explains why, and it stays below the sign-off's size ceiling. R4 differs
from R1 in the flow only: synthesis keeps the register copies that it used
to merge, the clock gates are cloned to one leaf each, hold margins are set
per stage, the test clock tap is measured, the M7 straps are wider and
denser, routing is split into a global and a detailed stage, and threshold
swaps on the routed database repair setup. What is left needs buffers or a
new floorplan and clock tree stage, and is listed with its cause in
`signoff/pending`.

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
