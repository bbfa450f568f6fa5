# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew by corner
# ----------------------------------------------------------------------------
# Sourced by a stage with the tree built, the clocks propagated and $stage,
# $reports and $block set. Latencies are the mean of the early and late
# arrival of the rising edge, as the SDC's port budgets count them.

sta::worst_slack_cmd max
set clock_lines {}
lappend clock_lines "Clock arrival at $stage (ps)"
lappend clock_lines ""

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
lappend clock_lines [format "%-8s %-6s %7s %9s %9s %9s %9s" clock corner sinks min mean max skew]
set register_latency [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $register_latency {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [expr {$time * 1e12}]
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend clock_lines [format "%-8s %-6s %7d %9.1f %9.1f %9.1f %9.1f" \
      $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    set ::clock_summary($clock,$corner) [list $mean [expr {$high - $low}]]
  }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# The port budgets count from the clock's mean arrival, so each register that
# a port reaches is listed by its largest distance from that mean.
set port_flops {}
set port_inputs [get_ports -quiet {smp_* res_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports -quiet {smp_ready res_* reg_ack reg_rdata[*]}]
# Each search frees the paths of the one before, so each is read at once
foreach direction {-from -to} ports [list $port_inputs $port_outputs] {
  foreach path [find_timing_paths $direction $ports -group_path_count 5000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set clock_pin [[$pin instance] find_pin CLK]
      if {$clock_pin ne "NULL"} {
        dict set port_flops $clock_pin 1
      }
    }
  }
}
lappend clock_lines ""
lappend clock_lines [format "%-8s %-6s %7s %9s %9s" clock corner flops early late]
dict for {clock pins} $register_latency {
  set offsets {}
  dict for {pin corners} $pins {
    if {![dict exists $port_flops $pin]} continue
    dict for {corner time} $corners {
      set mean [lindex $::clock_summary($clock,$corner) 0]
      dict lappend offsets $corner [expr {$time * 1e12 - $mean}]
    }
  }
  dict for {corner values} $offsets {
    lappend clock_lines [format "%-8s %-6s %7d %9.1f %9.1f" $clock $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# ----------------------------------------------------------------------------
# Macros against the flops that launch into them
# ----------------------------------------------------------------------------
# Lead is the launching flops' mean arrival less the macro's, so a positive
# lead clocks the macro first. Hold is the worst at any corner.
lappend clock_lines ""
lappend clock_lines [format "%-36s %-6s %5s %9s %9s %9s %9s" macro corner flops launch macro lead hold]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set launch {}
  set hold ""
  foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$hold eq "" || $slack < $hold} {
      set hold $slack
    }
    set pin [[[get_property $path startpoint] instance] find_pin CLK]
    if {$pin ne "NULL"} {
      lappend launch $pin
    }
  }
  set launch_times {}
  foreach pin [lsort -unique $launch] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        dict lappend launch_times $corner [expr {$time * 1e12}]
      }
    }
  }
  set macro_times {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        dict lappend macro_times $corner [expr {$time * 1e12}]
      }
    }
  }
  dict for {corner values} $launch_times {
    if {![dict exists $macro_times $corner]} continue
    set flops [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set macro_values [dict get $macro_times $corner]
    set macro [expr {[tcl::mathop::+ {*}$macro_values] / [llength $macro_values]}]
    lappend clock_lines [format "%-36s %-6s %5d %9.1f %9.1f %9.1f %9.1f" \
      [string map {\\ {}} $name] $corner [llength $values] $flops $macro [expr {$flops - $macro}] $hold]
  }
}

set handle [open $reports/${stage}_clock.rpt w]
puts $handle [join $clock_lines \n]
close $handle
puts [join $clock_lines \n]
