# ----------------------------------------------------------------------------
# lre_shift.sdc : scan test at 200 MHz
# ----------------------------------------------------------------------------

set lre_mode shift

# test_mode clocks the register domain from clk through the test clock mux and
# bypasses the reset synchronizers. scan_en stays free, so that shift paths and
# capture paths between the two domains are both timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

source constraints/lre_common.sdc
