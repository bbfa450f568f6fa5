# ----------------------------------------------------------------------------
# leaf_split.tcl : clock leaf splits on the routed database
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# LEAF_STEP=judge finds the leaves on extracted parasitics, LEAF_STEP=edit
# splits them on the routed database, and LEAF_STEP=route routes the changed
# nets. OpenRCX rewrites every wire of the block in its own order, which the
# router then reads as violations, so the extraction has a session of its
# own and the edit starts again from the routed database.
set step $::env(LEAF_STEP)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

proc flop_pin {iterm} {
  return [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Leaves over the clock-pin slew target at TT
# ----------------------------------------------------------------------------
# The tree stage holds leaves to 55 ps on the placement estimate. Routed,
# a leaf of 40 flops over 26 x 18 um read 65.2 ps at TT in run R10, against
# the specification's 60 ps. A stronger driver gave 61 ps at best there, so
# the wire limits it, and such a leaf is split in two. The target keeps the
# tree stage's 5 ps for the spread between the flow's and the sign-off's
# extraction. As in the sign-off, the limit applies at the flops' clock
# pins, and only the typical corner is loaded.
set leaf_slew_ps 55

if {$step eq "judge"} {
  foreach lib [string map {_FF_ _TT_} $::env(LIBS_FF)] {
    read_liberty $lib
  }
  read_db $build/5_route.odb
  set block [ord::get_db_block]
  source $::env(SET_RC_TCL)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/5_2_leaf.spef
  read_spef $build/5_2_leaf.spef
  set ::clock_tree_built 1
  read_sdc flow/lre_flow.sdc
  set_propagated_clock [all_clocks]

  set lines {}
  set handle [open $build/5_2_leaf_nets.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set worst 0
    set sinks 0
    set over 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![flop_pin $iterm]} continue
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      incr sinks
      if {$slew > $leaf_slew_ps} {
        incr over
      }
      set worst [expr {max($worst, $slew)}]
    }
    if {$over == 0 || $sinks < 2} continue
    puts $handle [$net getName]
    lappend lines [format "%-40s %3d flops, %3d over %d ps, worst %.1f ps" \
      [$net getName] $sinks $over $leaf_slew_ps $worst]
  }
  close $handle
  set handle [open $reports/5_2_leaf.txt w]
  puts $handle "Leaves to split, typical corner on extracted parasitics"
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  exit
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
# On a routed database global_route routes exactly the nets without a wire,
# and the router keeps every other wire.
if {$step eq "route"} {
  foreach lib [string map {_FF_ _TT_} $::env(LIBS_FF)] {
    read_liberty $lib
  }
  read_db $build/5_2_leaf_edit.odb
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc flow/lre_flow.sdc
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
  global_route -congestion_report_file $reports/5_2_leaf_congestion.rpt

  set_thread_count $::env(DETAILED_ROUTE_THREADS)
  detailed_route -output_drc $reports/5_2_leaf_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERS) -verbose 1
  check_antennas -report_file $reports/5_2_leaf_antennas.rpt

  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  if {$open} {
    error "leaf_split: $open nets have no wire after the route"
  }
  write_db $build/5_2_leaf.odb
  exit
}

# ----------------------------------------------------------------------------
# Splits and removals (LEAF_STEP=edit)
# ----------------------------------------------------------------------------
read_db $build/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set rows {}
set reroute {}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each leaf keeps its driver for one half of its loads, and a copy of the
# driver on the same input net takes the other half. The loads are halved
# across the longer side of their spread, and each driver stands at the
# centre of its half. Both halves keep one buffer stage to the root, so the
# arrival moves by a few picoseconds only, which the threshold swaps after
# this stage see.
set handle [open $build/5_2_leaf_nets.txt]
set leaf_names [split [string trim [read $handle]] \n]
close $handle
foreach name $leaf_names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "leaf_split: no net $name in 5_route.odb"
  }
  set driver [net_driver $net]
  set input [[$driver findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[center [$iterm getInst]]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set first [lrange $loads 0 [expr {$half - 1}]]
  set second [lrange $loads $half end]

  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  set output [odb::dbNet_create $block "${name}_split"]
  $output setSigType CLOCK
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $output setNonDefaultRule $rule
  }
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $output
  foreach load $second {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
  }
  foreach pair [list [list $driver $first] [list $copy $second]] {
    lassign $pair inst group
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  foreach item [list $net $output $input] {
    dict set reroute [$item getName] 1
  }
  lappend rows [format "split    %-40s %2d + %2d loads" $name [llength $first] [llength $second]]
}

# Buffers left with no load by the repairs at global route (RSZ-0104) serve
# no function, and the extraction leaves their nets out. They are removed
# and their input nets routed again.
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    if {[llength [$output getITerms]] > 1} continue
    set input [[$inst findITerm A] getNet]
    lappend rows [format "removed  %-40s no load on %s" [$inst getName] [$output getName]]
    dict unset reroute [$output getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {$input ne "NULL"} {
      dict set reroute [$input getName] 1
    }
    set found 1
  }
}

# ----------------------------------------------------------------------------
# Legalization of the moved drivers
# ----------------------------------------------------------------------------
# Every other cell is locked, so that the rest of the routing stays valid.
set moved {}
foreach name $leaf_names {
  if {$name eq ""} continue
  set driver [net_driver [$block findNet $name]]
  dict set moved [$driver getName] 1
  dict set moved "[$driver getName]_split" 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $moved [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net at a moved driver loses its wires
foreach name [dict keys $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}

# Nets whose wire ends on a gcell line inside one of their own pins. The
# router splits wires at its worker edges, and a later worker whose edge lies
# on such an end takes in the pin while the pin's access points lie beyond
# that edge, and stops with DRT-1231 (runs record 2.39). Such nets are
# routed again as well.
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
set edge_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $reroute [$net getName]]} continue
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
  set hit 0
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      foreach end $ends {
        lassign $end x y
        if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          set hit 1
        }
      }
    }
  }
  if {$hit} {
    dict set reroute [$net getName] 1
    incr edge_count
  }
}

foreach name [lsort [dict keys $reroute]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set handle [open $reports/5_2_leaf.txt a]
puts $handle [join $rows \n]
puts $handle [format "nets ending on a gcell line inside a pin %d" $edge_count]
puts $handle [format "nets to route again                      %d" [dict size $reroute]]
close $handle
puts [join $rows \n]
puts "Leaf split: [dict size $reroute] nets to route again, $edge_count of them for their wire ends"
write_db $build/5_2_leaf_edit.odb
