# ----------------------------------------------------------------------------
# lre_func.sdc : functional mode
# ----------------------------------------------------------------------------

set lre_mode func

# Functional operation: scan and BIST off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source constraints/lre_common.sdc
