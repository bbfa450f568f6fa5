# ----------------------------------------------------------------------------
# lre.toml : sign-off configuration of the lre level
# ----------------------------------------------------------------------------

include = ["signoff/lre.limits.toml", "signoff/lre.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/lre/1_synth.v"
odb   = "build/lre/6_final.odb"
gds   = "build/lre/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lre_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/lre_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lre_shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The specification budgets the scan pins only in shift. Outside shift
# scan_en is held at 0, scan_in reaches only deselected scan inputs and
# scan_out carries no data, and the SDC gives them the result budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ============================================================================
# Macros
# ============================================================================

# The kit's models of these macros have other ports or OR the write data.
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the 16 chains stitched after synthesis"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous reset pins, released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives both resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core.*", "u_rst_reg.*"]
reason = "each domain's synchronized reset is seen by the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.pend_q", "u_regs.core_ack"]
reason = "request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.req_we", "u_regs.req_sel*", "u_regs.req_bit0", "u_regs.core_rdata*"]
reason = "held data of the register handshake, loaded on the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
reason = "asynchronous BIST start pin"

[[crossing]]
scheme = "static"
from   = ["bist_en", "test_mode"]
reason = "mode pins that change only while the block is idle or in reset"

# ============================================================================
# Bridged bit lines
# ============================================================================

# A bridge between bits 4 and 5 of word 9 in one macro of each kind, as a
# wired AND and a wired OR, and a run without a fault. Each run must report
# exactly the bridged macro.
[[extra_bench]]
top      = "lre_bist_bridge_tb"
files    = ["tb/lre_bist_bridge_tb.sv"]
plusargs = ["+macro_bridge=u_ubuf.g_mem[2] +bridge=and",
            "+macro_bridge=u_ubuf.g_mem[2] +bridge=or",
            "+macro_bridge=u_corr.g_bank[5] +bridge=and",
            "+macro_bridge=u_corr.g_bank[5] +bridge=or",
            "+macro_bridge=u_sgr.g_mem[1] +bridge=and",
            "+macro_bridge=u_sgr.g_mem[1] +bridge=or",
            "+test=clean"]

# ============================================================================
# Faults
# ============================================================================

# Each planted in a copy of the project and its build. The build scripts
# name the copy's files by relative paths, so the real build is never
# written.

[[fault]]
name    = "macro_turned"
build   = "python3 tests/faults/damage_def.py turn-macro"
command = "make check-floorplan"
says    = "not R0 or MY"
needs   = ["build/lre/6_final.def"]

[[fault]]
name    = "cell_in_keepout"
build   = "python3 tests/faults/damage_def.py into-keepout"
command = "make check-floorplan"
says    = "lies in the keep-out"
needs   = ["build/lre/6_final.def"]

[[fault]]
name    = "chain_two_short"
build   = "python3 tests/faults/damage_netlist.py short-chain"
command = "make check-scan"
says    = "is on no chain"
needs   = ["build/lre/6_final.v"]

[[fault]]
name    = "slvt_share"
build   = "python3 tests/faults/damage_netlist.py slvt-share"
command = "make check-cells"
says    = "of the standard cells, over 35%"
needs   = ["build/lre/6_final.v"]

[[fault]]
name    = "chain_link_cut"
build   = "python3 tests/faults/damage_netlist.py cut-link"
command = "make scan-sim-final"
says    = "SCAN: chain 7 first mismatch"
needs   = ["build/lre/6_final.v"]

# The four-state run elaborates the patched RTL itself
[[fault]]
name    = "bist_done_unreset"
patch   = "tests/faults/bist_done_unreset.patch"
command = "make fourstate"
says    = "FOURSTATE: bist_done unknown"

# No own script measures clock-pin slew. The sign-off's clocks item does,
# and its general checks need no fault here.

[[fault]]
name    = "strap_cut"
build   = "python3 tests/faults/damage_def.py cut-strap"
command = "make -s check-power-sources"
says    = "signoff: signoff/lre.power.toml differs from build/lre/lre.power.toml"
needs   = ["build/lre/6_final.def"]

# The bridged-bit runs on the final netlist, with the odd bits of one unit
# buffer macro taking the even bits' BIST data
[[fault]]
name    = "bridge_unexpected"
build   = "python3 tests/faults/damage_netlist.py revert-odd"
command = "make bridge-netlist"
says    = "expected 0x000004 (BENCH FAIL)"
needs   = ["build/lre/6_final.v"]

# The hand-off views are built for a release only
[[fault]]
name    = "model_arc_off"
build   = "python3 tests/faults/model_arc_off.py"
command = "make handoff-check NUM_THREADS=4"
says    = "func: model setup smp_data[0] clk rise is"
needs   = ["build/lre/6_final.odb", "build/lre/6_final.spef", "build/lre/6_final.def",
           "build/lre/handoff/lre_top.gds", "build/lre/handoff/lre_top.spef",
           "build/lre/handoff/lre_top.v", "build/lre/handoff/lre_top.lef"]
release = true

# Grid with three of every four VSS straps of M7 removed
[[fault]]
name    = "mode_power_sparse_vss"
build   = "openroad -exit -no_init -no_splash -threads 4 tests/faults/mode_power_sparse_vss.tcl"
command = "make mode-power NUM_THREADS=4"
says    = "mode_power: FAIL: bist mode, VSS static IR drop"
needs   = ["build/lre/6_final.odb", "build/lre/6_final.spef", "build/lre/6_final.v", "build/lre/scan_chains.txt"]
