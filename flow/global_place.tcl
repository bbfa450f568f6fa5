# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_db $build/2_floorplan.odb
restrict_cells
read_sdc flow/lre_flow.sdc
load_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CI places without timing to stay inside its time budget
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Legalized here so that the stage can be checked on its own
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/3_1_gpl.odb
write_def $build/3_1_gpl.def
