# ----------------------------------------------------------------------------
# route.tcl : global route and repair
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Views at the slow and fast corners
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/lre_flow.sdc

# The crossing bound from clk to reg_clk would time scan_en into the register
# domain's scan flops at one core period through its whole tree. Sign-off
# holds scan_en by case analysis outside shift, where reg_clk is muxed to clk,
# so the flow leaves this path out. scan_in stays timed, as sign-off times it.
set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
source $::env(SET_RC_TCL)

foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R] {
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The floorplan obstructs M1 to M5 over the southwest keep-out, so that only
# M6 and M7 cross it. Stop here if any of them is missing.
set keepout [expr {round($::env(KEEPOUT_UM) * $dbu)}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5} {
  if {$layer ni $blocked} {
    error "route: no $layer obstruction over the keep-out"
  }
}
foreach layer {M6 M7} {
  if {$layer in $blocked} {
    error "route: $layer is obstructed over the keep-out"
  }
}
puts "Route: keep-out obstructed on [lsort $blocked]"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Nothing above M7: M8 and M9 belong to the chip's grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)

# The router writes a congestion report only where overflow is left
file delete -force $reports/5_grt_congestion.rpt $reports/5_grt_congestion_repair.rpt \
  $reports/5_grt_congestion_final.rpt
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/5_grt_congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc report_slack {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}
report_slack "Global route"

# ----------------------------------------------------------------------------
# Clock balance on global-route parasitics
# ----------------------------------------------------------------------------
# The clock tree stage balanced on the placement estimate, which read the
# long trunk to the west-edge leaves fast. In run R5 the loader's port
# registers then stood 84 ps after the mean arrival at this stage.
# Repeaters and balancing passes are repeated here on the routed estimate.
# Tree buffers that the passes leave without loads are removed ahead of
# detailed routing instead of here, so that no net is destroyed under the
# router's incremental mode.
source flow/balance.tcl

proc route_begin_edit {} {
  global_route -start_incremental
}

# The estimate from global routes leaves the nets that a script edited in
# the estimator's list of stale nets, and the next repair then stops on
# EST-0104 (inconsistent parasitics state). The placement estimate clears
# that list, and the global-route estimate is taken over it.
proc route_end_edit {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

set balance_prefix grt
set balance_master [[ord::get_db] findMaster $::env(BALANCE_BUFFER)]
set balance_leaf_master [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
set balance_count 0
sta::worst_slack_cmd max
route_begin_edit
set repeaters [repeat_slow_nets $::env(CLOCK_TRUNK_SLEW_PS) $::env(CLOCK_LEAF_SLEW_PS) [[ord::get_db] findMaster $::env(CTS_BUFFERS)]]
route_end_edit
balance_branches Route ss route_begin_edit route_end_edit
puts "Route: $repeaters clock net repeaters"
report_slack "After clock balance"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
set_max_transition $::env(MAX_SLEW_PS) [current_design]
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "After electrical repair"

repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Hold buffers on scan links drive whole links alone. One such link left
# 328 ps of slew at a scan input in run R5, so the electrical repair runs
# again after them.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "After hold repair"

# The first setup repair removes buffers, and the electrical repair then
# splits any net over the fan-out limit with plain buffers, with no regard
# for timing. In run R9 it hung a BUFx2 on 32 loads of the unit buffer's
# read select after the hold repair, and the stage ended 88 ps short of its
# setup margin. Setup is repaired once more here without buffer removal,
# and hold and the electrical limits after it, since setup repair does not
# look at hold.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 4 \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_final.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_slack "After last repair"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check is run for the record only.
check_antennas -report_file $reports/5_grt_antennas.rpt

# ----------------------------------------------------------------------------
# Judgement at global route
# ----------------------------------------------------------------------------
set stage 5_grt
source flow/clock_report.tcl

set overflow 0
foreach report [glob -nocomplain $reports/5_grt_congestion*.rpt] {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -nocase -line {congestion} $text]
  if {!$markers && [string trim $text] ne ""} {
    set markers 1
  }
  set overflow [expr {max($overflow, $markers)}]
}

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
  }
}
sta::redirect_string_begin
report_design_area
set area [string trim [sta::redirect_string_end]]
set setup_ps [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]

set handle [open $reports/5_grt_summary.txt w]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts $handle [format "%-4s setup WNS %8.1f ps   TNS %10.1f ps   hold WNS %8.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $handle "overflow markers $overflow"
puts $handle $area
puts $handle [format "standard cells   %d" $cells]
close $handle
puts [exec cat $reports/5_grt_summary.txt]

write_guides $build/route.guide

# A stage that stops leaves its database under another name, so that make
# never takes it for a finished global route.
if {$overflow > $::env(GRT_MAX_OVERFLOW)} {
  write_db $build/5_1_grt_stopped.odb
  error "route: global route leaves $overflow overflow markers, detailed routing not started"
}
if {$setup_ps < $::env(GRT_MIN_SETUP_PS)} {
  write_db $build/5_1_grt_stopped.odb
  error "route: setup WNS [format %.1f $setup_ps] ps at global route, detailed routing not started"
}
write_db $build/5_1_grt.odb
