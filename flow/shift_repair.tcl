# ----------------------------------------------------------------------------
# shift_repair.tcl : hold repair in scan shift after the tree
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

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

read_db $build/4_1_cts.odb

# The flow's own SDC holds test_mode at 0, so the register domain's test
# clock and the paths between the domains in shift are repaired here, on
# the sign-off SDC of that mode.
set ::clock_tree_built 1
read_sdc constraints/lre_shift.sdc
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R] {
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register domain against the core flops
# ----------------------------------------------------------------------------
# The register domain's flops are the sinks below the mux output
set register_flops {}
set nets [list [$block findNet reg_clk_mux]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    } else {
      dict set register_flops [string map {\\ {}} [$inst getName]] 1
    }
  }
}

proc domain_lines {label} {
  set lines {}
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set domain [expr {[dict exists $::register_flops [get_full_name [$pin instance]]] ? "reg" : "core"}]
    dict for {corner time} $corners {
      dict lappend times "$domain $corner" [expr {$time * 1e12}]
    }
  }
  lappend lines "Shift clock arrival $label (ps)"
  lappend lines [format "%-6s %-6s %7s %9s %9s %9s" domain corner sinks min mean max]
  foreach key [lsort [dict keys $times]] {
    set values [dict get $times $key]
    lappend lines [format "%-6s %-6s %7d %9.1f %9.1f %9.1f" {*}$key [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  return $lines
}

proc slack_lines {label} {
  set lines {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-22s %-3s setup WNS %8.1f ps   hold WNS %8.1f ps   TNS %10.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  return $lines
}

set summary [domain_lines "after the tree"]

# ----------------------------------------------------------------------------
# Test clock tap, second pass
# ----------------------------------------------------------------------------
# The clock tree stage places the tap from the register tree's delay in
# function. Here the register domain's offset from the core flops in shift is
# measured, and the tap moves to the free tree buffer whose fast-corner
# arrival takes that offset back, within the same reach.
proc domain_mean {domain corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set in_register [dict exists $::register_flops [get_full_name [$pin instance]]]
    if {$in_register == ($domain eq "reg")} {
      lappend values [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc fast_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk ff]} {
    return ""
  }
  return [expr {[dict get $times clk ff] * 1e12}]
}

set offset [expr {[domain_mean reg ff] - [domain_mean core ff]}]
set buffer [$block findInst test_clkbuf]
if {$buffer eq "NULL"} {
  error "shift: no test clock buffer"
}
set tap_arrival [fast_arrival [get_pins test_clkbuf/A]]
set target [expr {$tap_arrival - $offset}]
lassign [$buffer getLocation] x y
set best ""
set best_cost 1e9
# Only buffers of the free tree qualify, as a gated branch stops with its enable
set free {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[$inst getName] eq "test_clkbuf" || [string match macro_clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend nets [$output getNet]
    lappend free $inst
  }
}
set candidates {}
foreach inst $free {
  set output [$inst findITerm Y]
  lassign [$inst getLocation] tap_x tap_y
  set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
  if {$distance > $::env(MACRO_TAP_RADIUS_UM)} continue
  set arrival [fast_arrival [get_pins [string map {\\ {}} [$inst getName]]/Y]]
  if {$arrival eq ""} continue
  lappend candidates [list [expr {abs($arrival - $target) + 0.05 * $distance}] [$output getNet] $arrival]
}
if {![llength $candidates]} {
  error "shift: no clock buffer within reach of the test clock buffer"
}

# The wire to the test clock buffer adds a delay that the buffer outputs do
# not show (37 ps at FF in run R4), so the nearest candidates are each tried
# and the one that lands the register domain closest to the core is kept.
set original [[$buffer findITerm A] getNet]
set best [list $original $tap_arrival [expr {abs($offset)}]]
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $::env(TEST_TAP_TRIALS)-1] {
  lassign $candidate cost net arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
  set trial [expr {abs([domain_mean reg ff] - [domain_mean core ff])}]
  if {$trial < [lindex $best 2]} {
    set best [list $net $arrival $trial]
  }
}
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect [lindex $best 0]
estimate_parasitics -placement
lappend summary [format "Test clock tap moved from %.1f to %.1f ps (FF), register domain %.1f ps from the core" \
  $tap_arrival [lindex $best 1] [lindex $best 2]]
lappend summary ""
lappend summary {*}[domain_lines "after the second pass"]
lappend summary ""
lappend summary {*}[slack_lines "shift before repair"]
puts [join $summary \n]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end \
  > $reports/4_shift_hold_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS)
estimate_parasitics -placement
lappend summary {*}[slack_lines "shift after repair"]
report_checks -path_delay min -digits 1 -fields {slew cap fanout} > $reports/4_shift_hold_path.rpt

# Chain links between the register domain and the core cross two trees that
# the tap aligns only on average, and ten of them missed hold by up to 5.9 ps
# at FF on the extracted run R4. They are repaired again with the hold margin
# of the global route stage. Links inside the core are left out of this pass
# by an exception that stays to the end of the session, because the margin
# on all of them took 13,700 buffers in run R4 and unset_path_exceptions on
# lists this long ran out of memory.
set core_registers {}
foreach inst [all_registers] {
  if {![dict exists $register_flops [get_full_name $inst]]} {
    lappend core_registers $inst
  }
}
set_false_path -hold -from $core_registers -to $core_registers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
lappend summary {*}[slack_lines "outside the core"]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set handle [open $reports/4_shift_summary.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

write_db $build/4_cts.odb
