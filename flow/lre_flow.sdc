# ----------------------------------------------------------------------------
# lre_flow.sdc : functional and BIST modes merged, scan_en free
# ----------------------------------------------------------------------------
# Sign-off reads the three mode files. The flow reads this one, in which the
# functional and BIST modes are merged: both run at the core clock, so with
# bist_en free the macro muxes and the BIST paths are repaired in the same
# pass as the datapath. scan_en is free too, so that the shift paths through
# the scan flops are timed at the core clock and get hold repair.

set lre_mode func

# The register domain on its own clock, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

source constraints/lre_common.sdc

set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan_en switches only in shift, where the clock period is 5000 ps and the
# tester drives it 2250 ps after the edge. Five core cycles give its tree
# about that time, and hold stays on the launching edge. Into the register
# domain it is held by the crossing bound instead, hence no input delay.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold  4 -from [get_ports scan_en]
