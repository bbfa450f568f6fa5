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
