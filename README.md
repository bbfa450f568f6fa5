# Nichel-LRE

Nichel-LRE is the loop-restoration parameter estimator of an AV1 encoder pipe.
For each 64x64 luma unit and its two 32x32 chroma units it computes the
symmetric Wiener filter taps and, for all 16 self-guided parameter sets, the
projection coefficients and squared errors, from source and post-CDEF
samples. It is one flat block in ASAP7 at 1.0625 GHz, with 24 SRAM macros,
memory BIST, full scan and clock gating.

Release 1.3 (RTL of commit c37c24d) carries the second BIST background of
ECO 1 in the RTL and mends three datapath faults (section "Release 1.3"
below). Its layout is built anew by the main flow. Run R11 (R10's routed
database with its clock leaves split, `runs/runs.rst`, section 2.43) gave
**SIGNOFF PASS** at level `lre` in the func, bist and shift modes, with the
project's own checks of the final layout passing beside it. Its hand-off
views are built by `make handoff` and pass their check, and the release run
(`signoff run --release`) on that build gave **SIGNOFF PASS** with 30
checks passed (`runs/excerpts/r11_release.txt`). Release 1.1 (commit
88a45ba, run R8) was the release signed off before it.

![routed layout](runs/lre_route.png)

Final layout of run R11, release 1.3 (standard cells and fill in light blue,
registers in dark blue, macros in orange): unit buffer row in the middle,
correlation banks to the north, self-guided macros to the south, the monitor
keep-out empty at the southwest corner.

## Targets and results

The table gives each target against the whole sign-off of release 1.3, run
R11, which `make signoff` made on the build of commit 2f65442. Its figures
are kept in `runs/signoff.csv` and its record is in `runs/runs.rst`,
section 2.43. Every timing, power and IR figure rests on the typical-only
SRAM views and is an estimate.

| target | specification | result |
|---|---|---|
| core clock, func and bist, SS 0.63 V 100 C | 941 ps, setup slack >= 0 | +5.9 ps (TT +187.1, FF +253.9) |
| hold, func | >= 0 at SS, TT and FF | +3.3 / +6.4 / +0.4 ps |
| hold, bist | >= 0 at SS, TT and FF | +2.6 / +6.4 / +0.2 ps |
| scan shift at 200 MHz | setup and hold >= 0 | setup +67.6 ps (port `smp_ready`), hold +3.3 / +4.9 / +0.4 ps |
| port-register skew | <= 47.05 ps (5% of the period) | 27.1 ps SS, 15.0 TT, 15.8 FF |
| clock-pin slew at TT | <= 60 ps | 53.8 ps |
| slew, capacitance, fanout | slew <= 320 ps | no pin over (worst 317.3 ps at SS) |
| port budgets | 376 ps in and 470 ps out at the core clock, 4.0 ns on the register port, 2.25 ns on every pin at shift | met, inside the slack above |
| keep-out, pins, layers | 30 x 30 um southwest, only M6 and M7 above; pins on their edges; signals on M1 to M7 | floorplan check passes on the final layout |
| throughput, one luma and two chroma units | <= 120,000 cycles | 109,123 cycles (bench, RTL and netlists) |
| BIST run over 24 macros | <= 40,000 cycles | 5,131 cycles on the final netlist, every macro passes; bridged-bit runs 7 of 7 |
| static IR drop | <= 3% per rail | VSS 1.80% (12.6 mV), VDD 1.59% (11.1 mV) |
| SLVT share | <= 35% of cells | 4.3% (6,013 cells) |
| scan chains | 16, lengths within 10% | 16 of 867 flops; shift simulation 0 of 14,912 bits wrong |
| standard cells (estimate) | about 50,000 | 129,625 in the synthesized netlist, 140,793 routed (pending) |
| outline, fixed at RTL freeze | 1.25:1, 52% at synthesis | die 271.026 x 216.810 um |
| routing and DRC | no violation, signals on M1 to M7 | 0 router markers; DRC and LVS pass |
| netlist against RTL | proved equal | equiv and rtl pass |
| power, func at TT | -- | 202.3 mW |
| power and IR drop, bist and shift at TT | IR drop <= 3% per rail | bist 189.4 mW, VDD 1.66%, VSS 1.92%; shift 82.2 mW, VDD 0.41%, VSS 0.61% (`make mode-power`) |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS lre, 29 checks passed, 9 of 9 planted faults caught; release run SIGNOFF PASS, 30 checks, 10 of 10 faults |

Release 1.1 (run R8) had setup +5.0 ps at SS, hold +2.8 ps (func) and
+0.3 ps (bist) at FF, a clock-pin slew of 49.1 ps at TT and a BIST run of
2,571 cycles with one data background (`runs/runs.rst`, section 2.36).

## Release 1.3

Release 1.3 carries the second BIST background of ECO 1 in the RTL and
mends three faults of the datapath, so the block is laid out anew by the
main flow (runs R9 to R11) instead of by an engineering change.

- BIST runs two March C- passes, the second with bit `i` of every word
  written and expected as the value XOR `i mod 2`, so a bridge between two
  neighbouring bit lines of a macro is found (interface specification,
  section 5.2). A run takes 5,131 `clk` cycles. The bridged-bit runs
  (`tb/lre_bist_bridge_tb.sv`, `scripts/bridge_test.py`) pass on the RTL and
  the final netlist, and fail on release 1.1 (1 of 7 pass,
  `runs/excerpts/eco1_bridge_r11.txt`).
- `smp_ready` is low at every `clk` edge at which `bist_en` is high. The raw
  pin gates both sides of the sample handshake, because it switches the unit
  buffer writes to the BIST muxes two or three cycles before its
  synchronized copy holds the loader, and a BIST start needs the raw pin
  high. Bench run `bist_edges`.
- A first beat is not taken while the start of the unit before it is still
  on its way to the sequencer's copy states, so a plane-3 abort in the cycle
  after a first beat no longer lets the next unit into a copy that an engine
  still reads. Bench run `copy_reuse`.
- The radius-2 self-guided filter is AV1's: it uses the box terms of the odd
  rows only, with weights 6 and 5 (specification, section 6.4). The model,
  its cases and the pipe follow, and the change was reviewed like the plan
  (design review, section 4). Bench run `sgr_rows`.

Release 1.1 (commit 88a45ba, run R8) is the last release signed off before
it. Release 1.2 was release 1.1 with ECO 1 as an engineering change on the
routed database; its layout (run E3) failed sign-off on slew, setup and the
rerouted-net goal and is superseded. The scripts of ECO 1 stay in the tree
outside the build and CI: `flow/eco1.mk`, `flow/eco1.tcl`,
`eco/eco1_bist_background.patch`, `scripts/eco_cones.py`,
`scripts/frozen_list.py`, `signoff/lre_eco1.toml` and
`signoff/lre_eco1.frozen.toml` run at commit d401e6c (`make eco1`, `make
eco1-checks`), whose RTL and make files they match.

Points that stay open:

- The flop clock pins are held to 60 ps at TT, and the leaf stage on the
  routed database keeps them there (53.8 ps). Clock gates and macro clock
  pins are not held to it: in R10's extraction at TT some clock gate
  inputs on trunk nets read up to 155 ps and the macro clock pins about
  80 ps, within the library's 320 ps. The SDC sets no clock slew limit.
- Hold at FF is met by 0.2 ps in bist and 0.4 ps in func and shift (run
  R11), so a layout change of any size needs the ECO's hold swaps again.
- The earlier run R9 stopped at the global-route check,
  because the electrical repair after the hold buffers undid the setup
  repair; the stage now repairs setup once more after them.
- A global-route estimate read from the written guides in a session of its
  own put R9 at +1.3 ps where the extraction after the route read
  -111.8 ps, so only the stage's own estimate is used to judge a route.
- The read indices of four register arrays (`coef_k`, `coef_r` and `store`
  in the Wiener solver, `snap` in the self-guided pipe) are wider than the
  arrays, and synthesis ties the unused arms to zero. The specification
  (section 10) shows why no index that is used passes the end. The bench
  does not assert it, because the sign-off's design check fails a bench
  that reaches inside the design.
- The macro timing checks take the 50 ps hold of the typical macro view
  without the 10% derate, which the SDC applies to cell delays only
  (design review, section 3). With the derate on the check values as well,
  the final database of run R11 would miss hold at FF on 22 macro input
  pins in func (worst -4.6 ps, a lane accumulator to a bank's write data)
  and 13 in bist (worst -4.8 ps), in a diagnostic timing run on the
  sign-off's FF extraction. The derate belongs in the SDC, which every
  stage from the floorplan reads, so it needs a new layout run and is not
  fixed.
- A hold swap of the flow's ECO could give back a slew swap's flavour, since
  the hold step does not check slew. It did not happen in runs R7 and R8.
- The databases of two builds of release 1.1 differed in about 50 bytes
  from the clock tree stage on, while their DEF, netlist and GDS were
  equal (section 2.37). The cause inside OpenROAD was not traced.
- Coupling between macro bit lines that are not neighbours is not covered
  by the two BIST backgrounds.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

`.ci/run` calls it. It runs the model's self-test and checks that the
generator still writes the committed cases, the correlation array unit test,
`signoff run signoff/lre.toml --only lock,design,bench,coverage,mutants`, the
four-state simulation with `res_ready` held low, the bridged-bit runs on the
RTL, and then the flow through global placement (placed without timing to
keep CI short) with the placement checks of every mode, `signoff run
--early` on that database, and the floorplan check.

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
| `make build/lre/5_2_leaf.odb` | clock leaves whose flop clock pins are over 55 ps at TT on extracted parasitics split in two, buffers without a load removed, and the changed nets routed again |
| `make eco` | `5_eco.odb`: threshold swaps chosen on extracted parasitics (the clock buffers of a late macro first, then setup and hold on data paths) and applied to `5_2_leaf.odb`, which needs no new routing |
| `make eco-reroute` | the rerouting ECO (hold buffers, sizing and swaps, changed nets routed again); its detailed route did not converge on R4 |
| `make finish` | `6_final.odb`, `6_final.def`, `6_final.v`, `6_final.gds`, timing per mode and corner |
| `make handoff` | `build/lre/handoff`: timing model per mode and corner, abstract LEF, GDS, netlist, SPEF, SDC, chain order, BIST register map, and the check that reads them back |
| `make mode-power` | power at TT and static IR drop per rail in bist and shift mode, from gate-level simulations of the final netlist |
| `make chain-report` | chain links within one clock leaf or between two, their buffers, ECO swaps and worst shift hold at SS and FF |
| `make bridge-rtl`, `make bridge-netlist` | the bridged-bit BIST runs on the RTL and on the final netlist |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/lre.toml --record` with the project's own checks of the final layout beside it |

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
| `eco/` | the patch of ECO 1, outside the build (commit d401e6c) |
| `runs/` | run table, run records, layout picture |
