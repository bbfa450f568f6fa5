# ----------------------------------------------------------------------------
# eco1.tcl : ECO 1 on the routed database of the base
# ----------------------------------------------------------------------------

set base $::env(BASE_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)
set step $::env(ECO_STEP)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Base held during the repairs
# ----------------------------------------------------------------------------
# Every net of the base outside the ECO, and every base cell with no pin on
# an ECO net, is dont_touch while the repairs run. A cell on an ECO net
# stays free, as a buffer cannot go in front of a dont_touch load.
proc hold_base {block eco_nets new_cells} {
  set nets {}
  foreach net [$block getNets] {
    if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  set insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    set free 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $eco_nets [$net getName]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      $inst setDoNotTouch 1
      lappend insts $inst
    }
  }
  return [list $nets $insts]
}

proc release_base {held} {
  foreach object [concat {*}$held] {
    $object setDoNotTouch 0
  }
}

# The kit's Liberty has no footprints, so a base cell that the repairs sized
# gets its old drive back in the threshold flavour they chose, and keeps its
# width.
proc restore_widths {block masters} {
  set db [ord::get_db]
  set restored 0
  dict for {name old} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master getName] eq $old} continue
    set old_master [$db findMaster $old]
    if {[$master getWidth] == [$old_master getWidth]} continue
    regexp {_ASAP7_75t_[A-Z]+$} [$master getName] flavour
    set same [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $old $flavour]]
    if {$same ne "NULL" && [$same getWidth] == [$old_master getWidth]} {
      $inst swapMaster $same
    } else {
      $inst swapMaster $old_master
    }
    incr restored
  }
  return $restored
}

# Nets whose wire ends on a gcell line inside one of their own pins. The
# router splits wires at its worker edges, and a later worker whose edge lies
# on such an end takes in the pin while the pin's access points lie beyond
# that edge, and stops with DRT-1231. Such nets are routed again as well.
proc edge_nets {block skip} {
  set grid [$block getGCellGrid]
  set grid_x {}
  foreach x [$grid getGridX] {
    dict set grid_x $x 1
  }
  set grid_y {}
  foreach y [$grid getGridY] {
    dict set grid_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set edge_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ends {}
    set previous {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set previous {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne {} && $point ne $previous} {
          foreach end [list $point $previous] {
            lassign $end x y
            if {([lindex $point 1] == [lindex $previous 1] && [dict exists $grid_x $x])
                || ([lindex $point 0] == [lindex $previous 0] && [dict exists $grid_y $y])} {
              lappend ends $end
            }
          }
        }
        set previous $point
      }
    }
    if {$ends eq {}} continue
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        set rect [lindex $shape 1]
        foreach end $ends {
          lassign $end x y
          if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            dict set edge_nets [$net getName] 1
          }
        }
      }
    }
  }
  return $edge_nets
}

# Signal nets with two pins or more and no wire
proc open_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each round extracts a routed database, repairs it and routes the changed
# nets again. The first repair of run E3 saw neither the 337 nets that the
# first route had left open nor the slew of the long compare nets, so a
# second round starts from the first one's route.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set routed   [lindex {5_2_eco_route 5_4_eco_route} [expr {$round - 1}]]
set repaired [lindex {5_3_eco_repair 5_5_eco_repair} [expr {$round - 1}]]
set rerouted_db [lindex {5_4_eco_route 5_6_eco_route} [expr {$round - 1}]]
set repair_report $reports/5_eco_repair_$round.txt
set repair_spef $build/5_eco_repair_$round.spef

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
# The router keeps the wires of the base and routes the nets that lost
# theirs. A route after a repair runs only where the repair changed a net.
if {$step in {route route_repair}} {
  set source [expr {$step eq "route" ? "5_1_eco_place" : $repaired}]
  set target [expr {$step eq "route" ? "5_2_eco_route" : $rerouted_db}]
  read_db $build/$source.odb
  set block [ord::get_db_block]
  if {$step eq "route_repair" && [open_nets $block] eq {}
      && [regexp -line {^nets to route again +0$} [exec cat $repair_report]]} {
    puts "ECO 1: the timing repair changed no net"
    write_db $build/$target.odb
    exit
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
  set_thread_count $::env(DETAILED_ROUTE_THREADS)

  # The incremental updates of the earlier steps gave 337 new nets of run E3
  # no guide, and the router leaves a net without a guide unrouted. On a
  # routed database global_route routes exactly the nets without a wire.
  puts "ECO 1: [llength [open_nets $block]] nets without a wire before the route"
  global_route -congestion_report_file $reports/${target}_congestion.rpt

  detailed_route -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERS) -verbose 1
  check_antennas -report_file $reports/${target}_antennas.rpt
  set open [open_nets $block]
  if {$open ne {}} {
    error "eco1: [llength $open] nets have no wire after the route, [lindex $open 0] among them"
  }
  write_db $build/$target.odb
  exit
}

# ----------------------------------------------------------------------------
# Extraction of the routed ECO
# ----------------------------------------------------------------------------
# OpenRCX rewrites every wire of the block in its own order, without the
# router's patches. The router then read those wires as 2.5 million
# violations, so the extraction runs in a session of its own that writes
# only the SPEF, and the repair reads the routed database untouched.
if {$step eq "extract"} {
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
  read_db $build/$routed.odb
  source $::env(SET_RC_TCL)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $repair_spef
  exit
}

# ----------------------------------------------------------------------------
# Timing repair on the routed ECO
# ----------------------------------------------------------------------------
# On extracted parasitics every endpoint of the base keeps its positive
# slack, so a repair to zero margin touches only paths that the ECO made.
# It runs on the flow's SDC (func and bist) and then on the shift SDC, each
# at SS, TT and FF.
if {$step eq "repair"} {
  define_corners ss tt ff
  foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
  }
  foreach lib [string map {_FF_ _TT_} $::env(LIBS_FF)] {
    read_liberty -corner tt $lib
  }
  foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
  }
  read_db $build/$routed.odb
  set block [ord::get_db_block]
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
  foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R] {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }

  foreach corner {ss tt ff} {
    read_spef -corner $corner $repair_spef
  }

  proc slack_lines {label} {
    sta::arrivals_invalid
    set lines {}
    foreach corner {ss tt ff} {
      set scene [sta::find_scene $corner]
      lappend lines [format "%-14s %-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
        $label $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    puts [join $lines \n]
    return $lines
  }

  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  set before_places {}
  foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
  }
  set before_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_pins $net]
  }

  # No incremental global route here. Its update took the wires off the
  # nets of every cell that changed threshold (24 nets in run E3), and the
  # route step routes every net without a wire anyway.
  set ::clock_tree_built 1
  read_sdc flow/lre_flow.sdc
  set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
  set_propagated_clock [all_clocks]
  set summary [slack_lines "func+bist"]
  # The repairs size and buffer the ECO's own cells and nets with the base
  # held, as in the placement step. Cells of the base may then change
  # threshold only, which keeps their widths and wires.
  set handle [open $reports/5_eco_new_cells.txt]
  set new_cells {}
  foreach name [split [string trim [read $handle]] \n] {
    dict set new_cells $name 1
  }
  close $handle
  for {set earlier 1} {$earlier < $round} {incr earlier} {
    set handle [open $reports/5_eco_repair_$earlier.txt]
    foreach {line name} [regexp -all -inline -line {^repaired (\S+)$} [read $handle]] {
      dict set new_cells $name 1
    }
    close $handle
  }
  set eco_nets {}
  foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco1: no cell $name of the ECO in the routed database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set eco_nets [$net getName] 1
      }
    }
  }
  set before_masters {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
      dict set before_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set held [hold_base $block $eco_nets $new_cells]

  # Electrical repair of the ECO's nets on the extracted wires. The routed
  # background net of the bank compares spans the die with 32 loads and read
  # 978 ps of slew at SS in run E3, where the placement estimate had passed
  # it, so long wires are split by length (half of that net's) as well.
  proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  }
  set_max_transition $::env(MAX_SLEW_PS) [current_design]
  set_max_fanout $::env(MAX_FANOUT) [current_design]
  set design_before [slew_violators]
  repair_design -max_wire_length 150
  set design_after [slew_violators]
  puts "ECO 1: pins over the flow's slew, load or fanout limits $design_before before, $design_after after"

  repair_timing -hold -hold_margin 0 -skip_buffer_removal
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_pin_swap
  release_base $held
  puts "ECO 1: [restore_widths $block $before_masters] base cells got their old drive back"
  repair_timing -setup -setup_margin 0 -sequence vt_swap
  lappend summary {*}[slack_lines "repaired"]

  # New and resized cells of the ECO are legalized, the rest locked
  set locked {}
  set touched {}
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_places $name]} {
      dict set touched $name 1
      continue
    }
    set changed [expr {[lindex [dict get $before_places $name] 1] ne [[$inst getMaster] getName]}]
    if {$changed && [dict exists $new_cells $name]} {
      dict set touched $name 1
    } elseif {$changed} {
      # A threshold swap keeps the pins, so the wires stay
      if {[[$inst getMaster] getWidth] != [lindex [dict get $before_places $name] 2]} {
        error "eco1: base cell $name changed its width in the repair"
      }
      lappend swapped $name
    }
    if {[$inst getPlacementStatus] eq "PLACED" && !($changed && [dict exists $new_cells $name])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[dict size $touched]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_places $name] && ![dict exists $new_cells $name]
        && [lindex [dict get $before_places $name] 0] ne [$inst getLocation]} {
      error "eco1: base cell $name moved in the repair"
    }
  }

  # The first route leaves wire ends on gcell lines too
  set edges [edge_nets $block {}]
  puts "ECO 1: [dict size $edges] nets end on a gcell line inside a pin"

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]
                       || [dict exists $edges $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $touched [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }

  set handle [open $repair_report w]
  puts $handle [join $summary \n]
  puts $handle [format "pins over the flow limits %6d before, %d after" $design_before $design_after]
  puts $handle [format "cells new or resized      %6d" [dict size $touched]]
  puts $handle [format "base cells swapped        %6d" [llength $swapped]]
  puts $handle [format "nets to route again       %6d" $rerouted]
  puts $handle [format "of them at gcell lines    %6d" [dict size $edges]]
  foreach name [lsort [dict keys $touched]] {
    puts $handle "repaired $name"
  }
  foreach name [lsort $swapped] {
    puts $handle "swapped  $name"
  }
  close $handle
  puts [exec head -11 $repair_report]
  write_db $build/$repaired.odb
  exit
}

# ----------------------------------------------------------------------------
# Views at the slow and fast corners
# ----------------------------------------------------------------------------
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}

# ============================================================================
# Netlist edits on the base (ECO_STEP=edit)
# ============================================================================
if {$step eq "edit"} {
  read_db $base/6_final.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)

  # ----------------------------------------------------------------------------
  # State of the base
  # ----------------------------------------------------------------------------
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
  }

  set before_places {}
  foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set before_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_pins $net]
  }

  # ----------------------------------------------------------------------------
  # Change list
  # ----------------------------------------------------------------------------
  package require json
  set handle [open $build/eco1_cones.json]
  set cones [json::json2dict [read $handle]]
  close $handle

  # Fill is placed again at the end, around the new cells
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }

  # Instance names of the database escape the brackets of the RTL names
  proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
  }

  proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "eco1: no master $name"
    }
    return $master
  }

  # Nets of the change list: a pin of the base, a port, or a new net
  set new_nets {}
  set new_count 0
  proc resolve {reference} {
    global block new_nets new_count
    if {[dict exists $reference new]} {
      set key [dict get $reference new]
      if {![dict exists $new_nets $key]} {
        set net [odb::dbNet_create $block "eco1_net_$new_count"]
        incr new_count
        dict set new_nets $key $net
      }
      return [dict get $new_nets $key]
    }
    if {[dict exists $reference port]} {
      set name [dict get $reference port]
      if {[dict get $reference bus]} {
        append name "\[[dict get $reference index]\]"
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco1: no port net $name"
      }
      return [$bterm getNet]
    }
    if {[dict exists $reference inst]} {
      set inst [$block findInst [odb_name [dict get $reference inst]]]
      if {$inst eq "NULL"} {
        error "eco1: no instance [dict get $reference inst] in the base"
      }
      set iterm [$inst findITerm [dict get $reference pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: [dict get $reference inst]/[dict get $reference pin] has no net"
      }
      return [$iterm getNet]
    }
    error "eco1: constant $reference in the change list"
  }

  # ----------------------------------------------------------------------------
  # Added registers
  # ----------------------------------------------------------------------------
  # Each is the scan flop of the synthesized flop, as the flow's scan swap
  # makes it, and starts at the centre of the base pins that it connects to.
  set added_registers {}
  foreach register [dict get $cones registers] {
    set name [dict get $register name]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [dict get $register master] -> drive flavour]} {
      error "eco1: added register $name is a [dict get $register master]"
    }
    set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$flavour] [odb_name $name]]
    dict for {pin reference} [dict get $register pins] {
      [$inst findITerm $pin] connect [resolve $reference]
    }
    lappend added_registers [list $inst [dict get $register beside]]
  }

  set added_gates {}
  set gate_count 0
  foreach gate [dict get $cones gates] {
    set inst [odb::dbInst_create $block [find_master [dict get $gate master]] "eco1_cell_$gate_count"]
    incr gate_count
    dict for {pin reference} [dict get $gate pins] {
      [$inst findITerm $pin] connect [resolve $reference]
    }
    lappend added_gates $inst
  }

  # ----------------------------------------------------------------------------
  # Gates of the base kept with their inputs moved
  # ----------------------------------------------------------------------------
  # The change list names the unbuffered nets of the synthesized netlist. A pin
  # that the base reaches through repair or hold buffers from that same net
  # keeps its buffered net.
  proc buffer_source {net} {
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        return $net
      }
      set net [[$driver findITerm A] getNet]
    }
  }

  set lost_nets {}
  set moved_pins 0
  foreach gate [dict get $cones moved_inputs] {
    set inst [$block findInst [odb_name [dict get $gate inst]]]
    if {$inst eq "NULL"} {
      error "eco1: no gate [dict get $gate inst] in the base"
    }
    dict for {pin reference} [dict get $gate pins] {
      set net [resolve $reference]
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old eq $net || [buffer_source $old] eq $net} continue
      lappend lost_nets $old
      $iterm disconnect
      $iterm connect $net
      incr moved_pins
    }
  }

  # ----------------------------------------------------------------------------
  # Endpoints moved to the new logic
  # ----------------------------------------------------------------------------
  set rewired 0
  foreach rewire [dict get $cones rewires] {
    set net [resolve [dict get $rewire net]]
    if {[dict exists $rewire port]} {
      error "eco1: output port [dict get $rewire port] changes; the ECO keeps every port"
    }
    set inst [$block findInst [odb_name [dict get $rewire inst]]]
    if {$inst eq "NULL"} {
      error "eco1: no endpoint [dict get $rewire inst] in the base"
    }
    set iterm [$inst findITerm [dict get $rewire pin]]
    set old [$iterm getNet]
    if {$old eq $net || [buffer_source $old] eq $net} continue
    lappend lost_nets $old
    $iterm disconnect
    $iterm connect $net
    incr rewired
  }

  # ----------------------------------------------------------------------------
  # Gates that drive nothing
  # ----------------------------------------------------------------------------
  # Only gates behind a pin that the ECO moved are candidates, removed until
  # none is left, since a gate can lose its last load only when the gate after
  # it goes. Registers, macros, physical cells and the clock tree (its dummy
  # loads drive nothing by design) stay.
  proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        return 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
    return [expr {$outputs > 0}]
  }

  proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
    return 0
  }

  set removed {}
  set pending {}
  foreach net [lsort -unique $lost_nets] {
    if {[catch {$net getName}]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      if {[catch {$inst getName}]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|TIE)} [$master getName]]} continue
      if {[clock_cell $inst] || ![drives_nothing $inst]} continue
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
          lappend inputs $net
        }
      }
      lappend removed "[$inst getName] [$master getName]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net $inputs {
        if {[catch {$net getName}]} continue
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set pending $next
  }
  puts "ECO 1: [llength $removed] gates that drive nothing removed"



  # Nets whose pins the edits changed, for the placement step
  set handle [open $reports/5_eco_edit_nets.txt w]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
    puts $handle $name
  }
  close $handle

  set handle [open $reports/5_eco_edit.txt w]
  puts $handle [format "fill cells removed        %6d" $fill_removed]
  puts $handle [format "registers added           %6d" [llength $added_registers]]
  puts $handle [format "gates added               %6d" [llength $added_gates]]
  puts $handle [format "gates with inputs moved   %6d" [llength [dict get $cones moved_inputs]]]
  puts $handle [format "gate inputs moved         %6d" $moved_pins]
  puts $handle [format "endpoints rewired         %6d" $rewired]
  puts $handle [format "gates removed             %6d" [llength $removed]]
  foreach item $removed {
    puts $handle "removed  $item"
  }
  close $handle
  puts [exec head -7 $reports/5_eco_edit.txt]
  write_db $build/5_0_eco_edit.odb
  exit
}

# ============================================================================
# Placement, chains and global route of the new cells (ECO_STEP=place)
# ============================================================================
read_db $build/5_0_eco_edit.odb
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)

package require json
set handle [open $build/eco1_cones.json]
set cones [json::json2dict [read $handle]]
close $handle

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set added_registers {}
foreach register [dict get $cones registers] {
  set inst [$block findInst [odb_name [dict get $register name]]]
  if {$inst eq "NULL"} {
    error "eco1: no added register [dict get $register name] after the edits"
  }
  lappend added_registers [list $inst [dict get $register beside]]
}
set added_gates {}
set edited_nets {}
foreach inst [$block getInsts] {
  if {[string match eco1_cell_* [$inst getName]]} {
    lappend added_gates $inst
  }
}
set handle [open $reports/5_eco_edit_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set edited_nets $name 1
}
close $handle
set new_names {}
foreach inst $added_gates {
  dict set new_names [$inst getName] 1
}
foreach item $added_registers {
  dict set new_names [[lindex $item 0] getName] 1
}
set before_places {}
set before_masters {}
set before_widths {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set before_places [$inst getName] [$inst getLocation]
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
    dict set before_widths [$inst getName] [[$inst getMaster] getWidth]
  }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# A new cell starts at the centre of the placed pins that it connects to,
# found over a few passes since new cells connect to each other. An added
# register then sits beside the nearest register of its own clock, whose
# clock leaf, scan enable and chain it takes.
proc pin_centre {inst places} {
  set count 0
  set x 0
  set y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      set name [$peer getName]
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] px py
      } elseif {[$peer getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}} {
        lassign [$peer getLocation] px py
      } else {
        continue
      }
      incr count
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set new_insts $added_gates
foreach item $added_registers {
  lappend new_insts [lindex $item 0]
}
set places {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set centre [pin_centre $inst $places]
    if {$centre ne ""} {
      dict set places [$inst getName] $centre
    }
  }
}

set neighbours {}
foreach item $added_registers {
  lassign $item inst beside
  lassign [dict get $places [$inst getName]] x y
  set best ""
  set best_distance 1e18
  foreach name $beside {
    set candidate [$block findInst [odb_name $name]]
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  dict set neighbours [$inst getName] $best
  dict set places [$inst getName] [$best getLocation]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added_gates {
    set centre [pin_centre $inst $places]
    if {$centre ne ""} {
      dict set places [$inst getName] $centre
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    error "eco1: no placed pin near [$inst getName]"
  }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# The global router follows the edits from here on, with every cell placed.
# Nets are no longer destroyed while it does, since its incremental update
# crashed on a net destroyed under it (signal 11 in updateDirtyRoutes).
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock, scan enable and chain of the added registers
# ----------------------------------------------------------------------------
# An added register goes into the chain just ahead of its neighbour: it
# takes the neighbour's scan input net and drives the neighbour's scan input.
set stitched_nets {}
foreach item $added_registers {
  set inst [lindex $item 0]
  set neighbour [dict get $neighbours [$inst getName]]
  set clock [[$neighbour findITerm CLK] getNet]
  set enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect $enable
  set scan_in [$neighbour findITerm SI]
  set link [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $link
  $scan_in connect [[$inst findITerm QN] getNet]
  foreach net [list $clock $enable $link [[$inst findITerm QN] getNet]] {
    dict set stitched_nets [$net getName] 1
  }
  puts "ECO 1: [$inst getName] beside [$neighbour getName]"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every cell of the base is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation]} {
    puts "ECO 1: base cell $name moved"
    incr moved
  }
}
if {$moved} {
  error "eco1: $moved cells of the base moved"
}

# ----------------------------------------------------------------------------
# Electrical and timing repair of the new nets
# ----------------------------------------------------------------------------
# The copied cones come from synthesis without buffers, so a register that
# now feeds the compare of every bank has a fanout of over 80 and a slew of
# about 2 ns. The flow's repairs buffer and size the ECO's cells on the
# placement estimate, with the setup margin of the base's global route,
# while the base is held. Threshold swaps in the base and hold wait for the
# extracted parasitics of the repair after the route: on the placement
# estimate scan paths of the base read hold misses of up to 50 ps that
# pass at sign-off.
set ::clock_tree_built 1
read_sdc flow/lre_flow.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R] {
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
set eco_nets [dict merge $edited_nets $stitched_nets]
foreach name [dict keys $new_names] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set eco_nets [$net getName] 1
    }
  }
}
set held [hold_base $block $eco_nets $new_names]
estimate_parasitics -placement
set_max_transition $::env(MAX_SLEW_PS) [current_design]
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) \
  -skip_buffer_removal -skip_pin_swap -max_passes 4
release_base $held
set restored [restore_widths $block $before_masters]
puts "ECO 1: $restored base cells got their old drive back"

# Cells of the base keep their widths, and only the new ones move
set buffers 0
set swapped {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    if {[[$inst getMaster] getName] ne [dict get $before_masters $name]} {
      lappend swapped $name
      if {[[$inst getMaster] getWidth] != [dict get $before_widths $name]} {
        error "eco1: base cell $name changed its width in the repairs"
      }
    }
  } elseif {![dict exists $new_names $name]} {
    incr buffers
  }
}
puts "ECO 1: repairs added $buffers cells and swapped the threshold of [llength $swapped] base cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation]} {
    error "eco1: base cell $name moved in the repairs"
  }
  if {![dict exists $before_places $name] && ![dict exists $new_names $name]} {
    dict set new_names $name 1
    lappend new_insts $inst
  }
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# Every net whose pins the edits or the chains changed, and every net of a
# new cell, loses its wires and gets a new guide. Its first pin is taken off
# and back on, so that the router counts it as changed also where the edit
# came before the router followed it.
set reroute $edited_nets
foreach name [dict keys $stitched_nets] {
  dict set reroute $name 1
}
foreach name [dict keys $new_names] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}

set edge_nets [edge_nets $block $reroute]
puts "ECO 1: [dict size $edge_nets] base nets end on a gcell line inside a pin"
foreach name [dict keys $edge_nets] {
  dict set reroute $name 1
}

set rerouted {}
foreach name [lsort [dict keys $reroute]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# The edit step's counts, then the placement's
set handle [open $reports/5_eco_edit.txt]
set edit_lines [split [string trim [read $handle]] \n]
close $handle
set handle [open $reports/5_eco_changes.txt w]
foreach line $edit_lines {
  if {![string match "removed *" $line]} {
    puts $handle $line
  }
}
puts $handle [format "cells of the repairs      %6d" $buffers]
puts $handle [format "base cells swapped        %6d" [llength $swapped]]
puts $handle [format "nets to route again       %6d" [llength $rerouted]]
puts $handle ""
foreach item $added_registers {
  set inst [lindex $item 0]
  puts $handle "added    [$inst getName] [[$inst getMaster] getName] beside [[dict get $neighbours [$inst getName]] getName]"
}
foreach line $edit_lines {
  if {[string match "removed *" $line]} {
    puts $handle $line
  }
}
foreach name $rerouted {
  puts $handle "rerouted $name"
}
close $handle

# The cells that the ECO added, for the repair after the route
set handle [open $reports/5_eco_new_cells.txt w]
foreach name [lsort [dict keys $new_names]] {
  puts $handle $name
}
close $handle
puts [exec head -8 $reports/5_eco_changes.txt]

write_db $build/5_1_eco_place.odb

# Netlist for the gate-level BIST run ahead of detailed routing
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/5_1_eco_place.v
