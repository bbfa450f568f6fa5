# Nichel-LRE

Nichel-LRE is the loop-restoration parameter estimator of an AV1 encoder pipe.
For each 64x64 luma unit and its two 32x32 chroma units it computes the
symmetric Wiener filter taps and, for all 16 self-guided parameter sets, the
projection coefficients and squared errors, from source and post-CDEF
samples. It is one flat block in ASAP7 at 1.0625 GHz, with 24 SRAM macros,
memory BIST, full scan and clock gating.

The design is **not signed off**. The state of each target is in the table
below and the open items are listed in `signoff/pending` and `tb/pending`.

## Layout

Placed layout, run named below (no routing yet):

![placed layout](runs/placed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941 ps | pending | |
| throughput, one luma and two chroma units | <= 120,000 cycles | pending | |
| BIST run over 24 macros | <= 40,000 cycles | pending | |
| standard cells (estimate) | about 50,000 | pending | |
| outline | 1.25:1, 52% at synthesis | pending | |
| SLVT share | <= 35% of cells | pending | |
| scan chains | 16, lengths within 10% | not built yet | |
| static IR drop | <= 3% per rail | not run yet | |

Figures that rest on the typical-only SRAM views are estimates.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

`make ci` is what `.ci/run` calls. It runs the model's self-test, the
correlation array unit test, `signoff run signoff/lre.toml --only
lock,design,bench`, the flow through global placement with its checks,
`signoff run --early` on the placed database and the floorplan check.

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
