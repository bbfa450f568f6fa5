# ----------------------------------------------------------------------------
# lre_bist.sdc : memory BIST mode at the core clock
# ----------------------------------------------------------------------------

set lre_mode bist

# bist_en is a static pin that selects the macro muxes, scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]

source constraints/lre_common.sdc
