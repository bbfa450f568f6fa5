# ----------------------------------------------------------------------------
# lre.toml : sign-off configuration of the lre level
# ----------------------------------------------------------------------------

include = "signoff/lre.limits.toml"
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
