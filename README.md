# Nichel-LRE

Nichel-LRE is the loop-restoration parameter estimator of an AV1 encoder pipe.
For each 64x64 luma unit and its two 32x32 chroma units it computes the
symmetric Wiener filter taps and, for all 16 self-guided parameter sets, the
projection coefficients and squared errors, from source and post-CDEF
samples. It is one flat block in ASAP7 at 1.0625 GHz, with 24 SRAM macros,
memory BIST, full scan and clock gating.

Release 1.1 (commit 88a45ba) is the signed-off release. Release 1.2 is
release 1.1 with ECO 1, and it is not signed off yet (section "Release 1.2
and ECO 1" below).

Release 1.1: one `make signoff NUM_THREADS=8` from a fresh clone of
commit 88a45ba, with `build/` linked to an empty folder, built the block to
GDS in one go (run R8) and gave **SIGNOFF PASS** at level `lre` in the func,
bist and shift modes, with every fault that the configuration plants caught,
and every own check of the final layout passed (`runs/runs.rst`, section
2.36). `make handoff` on that build passed its check, and the release run
(`signoff run signoff/lre.toml --release`) on it gave SIGNOFF PASS with all
nine planted faults caught, among them the hand-off model fault that is
planted only at a release. A second build of the same commit (run R8b, its
own fresh clone and empty folder, built in two parts) wrote the same DEF and
netlist after placement, the clock tree, global route and at the end, the
same GDS but for its header dates, and the same sign-off verdict and figures
(section 2.37).

Release 1.0 (commit 5aa35dd, figures of 0ec04c6) was signed off before it
with SIGNOFF PASS, and its release run passed as well (section 2.33).
Release 1.1 changes the flow, not the RTL, which stays frozen at 4a88c33.

- The mirroring pass after detailed placement is left out, because its
  order is not repeatable in the installed OpenROAD (section 2.34).
- Scan chains are stitched again by clock leaf once the tree is built, so
  that 11,899 of 13,814 links stay within one leaf, against 5,808 before.
- The ECO reads its figures after a full timing update, never swaps pins,
  stops if a net's pins change, gives SLVT to the flops of a setup miss
  that is left and to the drivers of nets over 300 ps of slew, and undoes
  a hold swap that costs setup (sections 2.35 and 2.36).
- Clock repeaters now also cover the nets behind clock gates, and leaves
  are judged on a slew that stands for TT (section 2.36).
- `make signoff` runs the own checks beside the sign-off, among them power
  and IR drop in bist and shift, and `signoff/lre.toml` plants a fault for
  each own check.

## Release 1.2 and ECO 1

Release 1.1 writes one value to every bit of a macro word during BIST, so a
bridge between two neighbouring bit lines always holds equal data and the
run passes the faulty macro. A bench with bits 4 and 5 of one word bridged
(`tb/lre_bist_bridge_tb.sv`, `scripts/bridge_test.py`) shows it: on release
1.1 every bridged macro reads as passing, as a wired AND and as a wired OR,
in all three macro kinds (`runs/excerpts/eco1_bridge_r11.txt`). This test
stays in as the listed miss of release 1.1.

ECO 1 adds a second March C- pass in which bit i of every word is the
value XOR (i mod 2) (specification, section 12.3; interface specification,
section 5.2). A run takes 5,131 `clk` cycles instead of 2,571, and nothing
else at the ports or registers changes. It is delivered as an engineering
change on the routed database of release 1.1, whose RTL, scripts and
database stay as they are:

- `eco/eco1_bist_background.patch` changes the RTL, the bench and the
  synthesis keep list; make applies it to a copy in `build/lre_eco1/src`.
- `scripts/eco_cones.py` finds the changed endpoints by comparing the
  synthesized netlists of base and copy by function, and `flow/eco1.tcl`
  copies their cones into `build/lre/6_final.odb`, removes the gates left
  without a load, places the new cells with every base cell locked,
  stitches the 40 new flops into the chains beside a flop of their own
  clock, and routes the changed nets again. Two rounds of electrical and
  timing repair on the extracted wires follow, each with the base held and
  a route of the nets that it changed (`make eco1`).
- `signoff/lre_eco1.toml` (level `lre_eco1`) includes the same limits, a
  `[frozen]` table against the base database written from the ECO's
  change report, goals on the cells added, removed and moved and the nets
  rerouted, the bridged-bit bench, and a fault for each own check.

State of ECO 1 (runs E1 to E3, on run R8's final database;
`runs/runs.rst`, sections 2.38 to 2.40, and `runs/excerpts/eco1_e1.txt`,
`eco1_e3.txt` and `eco1_e3_final.txt`):

| check | result |
|---|---|
| bridged-bit runs, release 1.1 RTL and final netlist | fail as expected: 1 of 7 pass (the run without a bridge) |
| bridged-bit runs, ECO RTL, placed netlist and E3's final netlist | 7 of 7 pass, 5,131 cycles a run |
| change list | 1,132 of 31,379 endpoints changed; 40 flops and 2,884 gates added, 973 gates kept with inputs moved, 2,736 gates removed |
| placement and repairs before the route | 2,924 new cells and 37 buffers of the electrical repair legalized with every base cell locked, none moved (E3) |
| routes of E3 | first route and, after the repair, second route to 0 violations; the second route also routed 337 new nets that the first one had left without a guide and without a wire, which the finish step's count found |
| sign-off of E3's final layout (`signoff run signoff/lre_eco1.toml`) | SIGNOFF FAIL: 26 checks passed (function with the gate-level runs, equivalence, crossings, DRC, LVS, grid, IR drop, constraints) and 10 of 10 planted faults caught; failed on slew (115 pins over 320 ps at SS, worst 977.9 ps on one compare background net), setup (-6.0 ps at SS in func and bist, 3 endpoints), the goal on rerouted nets, and a fill entry of the frozen table that matched nothing (removed since; `--only frozen` then passed). Hold +7.4 / +5.5 / +0.4 ps in bist at SS / TT / FF, func power 202.8 mW (release 1.1: 202.4) |
| frozen figures of E3 against the goals | 2,963 cells added (at most 3,300), 2,736 removed (at most 2,800), 0 moved (0), 10 resized (8 threshold swaps of the repair and 2 of the placement step), 11,561 nets rerouted (at most 8,000: missed) |
| own checks of E3's final layout (`make eco1-checks`) | all pass: floorplan, chains (16 of 864 to 887 flops), SLVT 4.0%, shift simulation (0 of 15,554 bits wrong), bist and shift power and IR drop (190.2 mW, VSS 1.80%; 82.4 mW, VSS 0.61%), four-state run, frozen list, bridged-bit runs |
| hand-off views of E3's final layout (`make handoff`) | written to `build/lre_eco1/handoff`; its check passes |
| second repair round | committed and run to its repaired database: 51 buffers in 86 nets, +2.9 ps of setup at SS and +0.4 ps of hold at FF on the flow's extraction (the new nets without wires, so an estimate); its route, finish and sign-off have not run |

Release 1.2 is therefore not signed off, and the hand-off views of release
1.1 stay the current ones. A whole `make signoff` of base and ECO in one go
has not been run. It cannot end within one working session of eight hours
on this machine: the base took 4 h 55 min from its clock tree in run R8b,
its sign-off about 1 h 25 min, and the ECO's routes 55 min to 2 h 21 min
each on 10 threads.

Coupling between bits that are not neighbours is still not covered by two
backgrounds.

## Layout

Final layout of run R8, release 1.1 (standard cells and fill in light blue, registers in
dark blue, macros in orange): unit buffer row in the middle, correlation
banks to the north, self-guided macros to the south, the monitor keep-out
empty at the southwest corner.

![routed layout](runs/lre_route.png)

## Targets and results

The table gives each target against the whole sign-off of release 1.1
(run R8, one `make signoff` from a fresh clone of commit 88a45ba; figures
in `runs/signoff.csv`, record in `runs/runs.rst`, section 2.36). Every
timing, power and IR figure rests on the typical-only SRAM views and is an
estimate.

| target | specification | result |
|---|---|---|
| core clock, func and bist, SS 0.63 V 100 C | 941 ps, setup slack >= 0 | +5.0 ps |
| hold, func | >= 0 at SS, TT and FF | +3.0 / +1.6 / +2.8 ps |
| hold, bist | >= 0 at SS, TT and FF | +3.0 / +1.6 / +0.3 ps |
| scan shift at 200 MHz | setup and hold >= 0 | setup +1,840.7 ps, hold +3.0 / +1.6 / +2.8 ps |
| port-register skew | <= 47.05 ps (5% of the period) | 31.5 ps SS, 26.5 TT, 23.9 FF |
| clock-pin slew at TT | <= 60 ps | 49.1 ps |
| slew, capacitance, fanout | slew <= 320 ps | no pin over |
| port budgets | 376 ps in and 470 ps out at the core clock, 4.0 ns on the register port, 2.25 ns on every pin at shift | met, inside the slack above |
| keep-out, pins, layers | 30 x 30 um southwest, only M6 and M7 above; pins on their edges; signals on M1 to M7 | floorplan check passes on the final layout |
| throughput, one luma and two chroma units | <= 120,000 cycles | 109,123 cycles (bench, RTL and netlists) |
| BIST run over 24 macros | <= 40,000 cycles | 2,571 cycles on the final netlist, every macro passes |
| static IR drop | <= 3% per rail | VSS 1.80% (12.6 mV), VDD 1.56% (10.9 mV) |
| SLVT share | <= 35% of cells | 4.0% |
| scan chains | 16, lengths within 10% | 16 of 864 to 865 flops; shift simulation 0 of 14,890 bits wrong |
| standard cells (estimate) | about 50,000 | 128,535 in the synthesized netlist, 140,046 routed |
| outline, fixed at RTL freeze | 1.25:1, 52% at synthesis | die 271.026 x 216.810 um, 52.7% at synthesis |
| routing and DRC | no violation, signals on M1 to M7 | 0 router markers; DRC and LVS pass |
| netlist against RTL | proved equal | equiv and rtl pass |
| power, func at TT | -- | 202.4 mW |
| power and IR drop, bist and shift at TT | IR drop <= 3% per rail | bist 189.4 mW, VDD 1.42%, VSS 1.79%; shift 82.2 mW, VDD 0.39%, VSS 0.61% (`make mode-power`) |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS lre, 28 checks passed, 8 of 8 planted faults caught; release run SIGNOFF PASS, 29 checks passed, 9 of 9 faults caught (the lock check has nothing to compare in a stand-alone clone) |

Release 1.0 gave +7.2 ps of setup, +0.2 ps of hold at FF, 47.5 ps of
clock-pin slew and 147,490 routed cells (section 2.33).
The slack left is thin: 5.0 ps of setup at SS and 0.3 ps of hold at FF.
Both cell counts leave out the 24 macros. The first is every standard cell
of the synthesized netlist, as the sign-off counts it (Yosys reports 128,559
instances with the macros); the second is the flow's count of the final
layout, with tap and fill cells left out and the scan, port, repair, clock
tree and hold buffers in. The 127,123 that this table gave before was
carried over from run R4 and is not found in the synthesis logs kept of R4,
R5 and release 1.0, which all give 128,535. The cell count is well above the plan's estimate; section 15.1 of the
specification explains why, and it stays below the sign-off's size ceiling
(`signoff/pending`). The RTL is frozen at commit 4a88c33 (specification,
section 15.3). The hand-off views were built from the final database of
release 1.1 by `make handoff`, and their own check passed.

Points that stay open:

- The databases of the two builds differ in about 50 bytes from the clock
  tree stage on, while their DEF, netlist and GDS are equal. The bytes
  fit four instance headers (one record per cell master in use) made in
  another order (section 2.37). The cause inside OpenROAD was not traced.
- A hold swap of the ECO could give back a slew swap's flavour, since the
  hold step does not check slew. It did not happen in runs R7 and R8.
- The read indices of four register arrays (`coef_k`, `coef_r` and `store`
  in the Wiener solver, `snap` in the self-guided pipe) are wider than the
  arrays, and synthesis ties the unused arms to zero. The specification
  (section 10) shows why no index that is used passes the end. The bench
  does not assert it, because the sign-off's design check fails a bench
  that reaches inside the design, and the RTL is frozen.
- Margins are thin: 5.0 ps of setup at SS and 0.3 ps of hold at FF.
- The macro timing checks take the 50 ps hold of the typical macro view
  without the 10% derate, which the SDC applies to cell delays only. At
  55 ps the worst hold at FF in bist mode would be -4.7 ps (design review,
  section 3). This was found by the review of ECO 1 and is not fixed.
- Release 1.1 misses a bridge between neighbouring bit lines of a macro
  (the bridged-bit test above). ECO 1 answers it and is not signed off.
- The incremental global route of ECO 1's placement step gave 337 new nets
  no guide in run E3, for a reason not traced in the tool. The route steps'
  own global route and their check for nets without a wire cover it.
- ECO 1's goal of at most 8,000 rerouted nets was missed with 11,561 in run
  E3 (`signoff/pending`).

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

`.ci/run` calls it. It runs the model's self-test and checks that the
generator still writes the committed cases, the correlation array unit test,
`signoff run signoff/lre.toml --only lock,design,bench,coverage,mutants`, the
four-state simulation with `res_ready` held low, the same function checks
of ECO 1 on its patched copy (`signoff run signoff/lre_eco1.toml --only
lock,design,bench,coverage,mutants`, the bridged-bit runs and the four-state
run of the patched RTL), and then the flow through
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
| `make eco` | `5_eco.odb`: threshold swaps chosen on extracted parasitics (the clock buffers of a late macro first, then setup and hold on data paths) and applied to the routed database, which needs no new routing |
| `make eco-reroute` | the rerouting ECO (hold buffers, sizing and swaps, changed nets routed again); its detailed route did not converge on R4 |
| `make finish` | `6_final.odb`, `6_final.def`, `6_final.v`, `6_final.gds`, timing per mode and corner |
| `make eco1` | ECO 1 on `build/lre/6_final.odb`: patched copy, its synthesis and change list, then edit, placement and chains, repairs of the new cells with the base held, route, timing repair, second route where needed, finish and GDS in `build/lre_eco1` |
| `make eco1-checks` | the own checks of the ECO's layout, the four-state run of the patched RTL and the bridged-bit runs on RTL and final netlist |
| `make handoff` | `build/lre_eco1/handoff`, from the ECO's final database: timing model per mode and corner, abstract LEF, GDS, netlist, SPEF, SDC, chain order (`make handoff-views` builds them for `BUILD_DIR`) |
| `make mode-power` | power at TT and static IR drop per rail in bist and shift mode, from gate-level simulations of the final netlist |
| `make chain-report` | chain links within one clock leaf or between two, their buffers, ECO swaps and worst shift hold at SS and FF |
| `make signoff` | the whole flow to GDS and ECO 1, then `signoff run signoff/lre.toml --record` and `signoff run signoff/lre_eco1.toml --record`, each with the project's own checks of its layout beside it |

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
| `eco/` | the patch of ECO 1 |
| `runs/` | run table, run records, layout picture |
