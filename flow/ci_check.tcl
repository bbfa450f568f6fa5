# ----------------------------------------------------------------------------
# ci_check.tcl : placed design held to one mode's constraints
# ----------------------------------------------------------------------------

source flow/setup.tcl

set mode $::env(MODE)
read_db $build/$::env(CI_STAGE).odb
read_sdc constraints/lre_$mode.sdc
load_rc
estimate_parasitics -placement
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A register behind a clock gate whose enable is held at 1 gets no clock edge
# in OpenSTA, though sign-off times it. Such endpoints are listed, not failed.
proc behind_held_gate {pin_name} {
  set inst [get_cells -of_objects [get_pins $pin_name]]
  foreach clock_pin [get_pins -of_objects $inst -filter "is_clock"] {
    set net [get_nets -quiet -of_objects $clock_pin]
    for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} break
      set cell [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $cell ref_name]]} {
        foreach enable {ENA SE} {
          if {[sta::pin_sim_logic_value [get_pins [get_full_name $cell]/$enable]] eq "1"} {
            return 1
          }
        }
        return 0
      }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} break
      set net [get_nets -quiet -of_objects $inputs]
    }
  }
  return 0
}

# Not -multiple_clock: OpenSTA lists the register domain's flops with both
# clocks through the test clock mux even where case analysis holds it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
set held {}
set other {}
foreach line [split $setup_text "\n"] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> pin_name] && [behind_held_gate $pin_name]} {
    lappend held $pin_name
  } elseif {[string trim $line] ne ""} {
    lappend other $line
  }
}
if {[llength $held]} {
  puts "CI NOTE: [llength $held] endpoints behind clock gates held open in mode $mode, first [lindex $held 0]"
}
set left [lsearch -all -inline -not -regexp $other {^Warning: There are \d+ unconstrained endpoints\.$}]
if {[llength $left]} {
  puts [join $left "\n"]
  lappend failures "check_setup is not clean in mode $mode"
}

sta::redirect_string_begin
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
set unconstrained [sta::redirect_string_end]
puts $unconstrained

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid -net $net: $message"
  }
}

# Nothing of the grid below M6 over the keep-out
set keepout [expr {round($::env(KEEPOUT_UM) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set m6_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] >= $keepout || [$sbox yMin] >= $keepout} continue
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] < $m6_level} {
        lappend failures "$net has [$layer getName] in the keep-out"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {([$box yMin] - [$core yMin]) % $row_h} {
    lappend failures "$name is not aligned to the rows"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CI FAIL: $failure"
  }
  error "ci_check: [llength $failures] failures in mode $mode"
}
puts "CI PASS: mode $mode, [llength $macros] macros"
