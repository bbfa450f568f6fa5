# ----------------------------------------------------------------------------
# balance.tcl : clock net repeaters and branch balancing
# ----------------------------------------------------------------------------
# Sourced by the clock tree and global route stages, with ::block and ::dbu
# set and the clocks propagated. Each stage passes its own procedure that
# brings the parasitics up to date after an edit.

source flow/cluster.tcl

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Free tree
# ----------------------------------------------------------------------------
# Only nets of the free tree qualify as taps: one behind a clock gate would
# stop its loads with the gate's enable.
proc free_nets {} {
  set found {}
  set nets [list [$::block findNet clk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match macro_clkbuf_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      lappend found [list $inst $output]
    }
  }
  return $found
}

# A tap is {net, arrival, x, y} at the driver and at each buffer or gate
# that the net feeds, so that a net with a long trunk offers its far end too.
proc free_taps {corner} {
  set taps {}
  foreach entry [free_nets] {
    lassign $entry driver net
    set points [list [list $driver [get_pins [$driver getName]/Y]]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_register $inst]} continue
      lappend points [list $inst [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
    foreach point $points {
      lassign $point inst pin
      set arrival [tree_arrival $pin $corner]
      if {$arrival eq ""} continue
      lassign [$inst getLocation] x y
      lappend taps [list $net $arrival [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Repeaters on slow tree nets
# ----------------------------------------------------------------------------
# Every net of the tree, behind the clock gates too, since a repeater passes
# the gated clock unchanged. The macro clock buffers have their own taps.
proc tree_nets {} {
  set found {}
  set nets [list [$::block findNet clk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {[string match macro_clkbuf_* [$inst getName]] || $output eq "NULL"} continue
      lappend nets $output
      lappend found [list $inst $output]
    }
  }
  return $found
}

# A trunk net that feeds many buffers over a long span reached its far loads
# with 300 ps of slew in run R5 (clknet_3_0_0_clk_regs, 16 leaves along the
# west edge, 40 um from its driver), and those leaves came 85 ps late. Where
# a load's slew is over the limit, the loads away from the driver get a
# repeater of their own at their centre.
#
# Nets that clock registers are held to the 60 ps clock-pin slew at TT,
# which this stage does not load. The mean of the slow and fast slews stood
# within 2 ps of the extracted TT slew on the three slowest leaves of run R7,
# where the slow slew alone read 71 ps on a leaf at 65.5 ps TT and 71 ps on
# one at 68.7 ps, both under the slow-corner limit of 85 ps used before.
# Trunk slews are the worst of the loaded corners. Slews are in the
# libraries' unit (ps).
proc repeat_slow_nets {trunk_limit leaf_limit master} {
  set added 0
  foreach entry [tree_nets] {
    lassign $entry driver net
    set far {}
    set worst 0
    set leaf 0
    set leaf_worst 0
    lassign [inst_center $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {[is_register $inst]} {
        set leaf 1
        set typical [expr {($slew + [get_property $pin slew_min]) / 2}]
        set leaf_worst [expr {max($leaf_worst, $typical)}]
      }
      lassign [inst_center $inst] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 15 * $::dbu} {
        lappend far [list $iterm $x $y]
      }
    }
    if {$leaf} {
      if {$leaf_worst <= $leaf_limit || [llength $far] < 2} continue
      set label [format "typical slew was %.1f ps" $leaf_worst]
    } else {
      if {$worst <= $trunk_limit || [llength $far] < 2} continue
      set label [format "slew was %.1f ps" $worst]
    }
    set repeater [odb::dbInst_create $::block $master "${::balance_prefix}_repeat_buf_$added"]
    set output [odb::dbNet_create $::block "${::balance_prefix}_repeat_clk_$added"]
    $output setSigType CLOCK
    foreach load $far {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    set x [expr {round([mean [lmap load $far {lindex $load 1}]])}]
    set y [expr {round([mean [lmap load $far {lindex $load 2}]])}]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts [format "Clock repeater: %-30s %3d of its loads moved, %s" [$net getName] [llength $far] $label]
    incr added
  }
  return $added
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
proc register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[is_register $inst]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Each branch is {input iterm, output net, register clock pins, group}. A
# group lists the flop clock pins that share a net with other tree loads.
# Such a branch has no input of its own until it is first delayed.
proc tree_branches {} {
  set found {}
  set nets [list [$::block findNet clk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops {}
    set group {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend found [list $iterm $gated [register_pins $gated] {}]
        }
        set leaf 0
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
        set leaf 0
      } elseif {[is_register $inst]} {
        lappend flops "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend group $iterm
      } else {
        set leaf 0
      }
    }
    if {![llength $flops]} continue
    set driver [net_driver $net]
    if {$leaf && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend found [list [$driver findITerm A] $net $flops {}]
    } else {
      lappend found [list "" $net $flops $group]
    }
  }
  return $found
}

proc mean_arrival {pins corner} {
  set values {}
  foreach name $pins {
    set arrival [tree_arrival [get_pins $name] $corner]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [mean $values]
}

proc register_mean {corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# A chain of delay buffers from net to the loads, placed at x y. Returns the
# first buffer's input. Where the loads are flops, the last buffer is a tree
# buffer, since a delay buffer would give their clock pins a slow edge.
proc delay_chain {net loads count x y} {
  set first ""
  set last_master $::balance_master
  foreach iterm $loads {
    if {[is_register [$iterm getInst]]} {
      set last_master $::balance_leaf_master
    }
    $iterm disconnect
  }
  for {set index 0} {$index < $count} {incr index} {
    set master [expr {$index == $count - 1 ? $last_master : $::balance_master}]
    set buffer [odb::dbInst_create $::block $master ${::balance_prefix}_balance_buf_$::balance_count]
    set output [odb::dbNet_create $::block ${::balance_prefix}_balance_clk_$::balance_count]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    if {$first eq ""} {
      set first [$buffer findITerm A]
    }
    set net $output
    incr ::balance_count
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return $first
}

# Nets below an input, through buffers, which a feed must not come from
proc nets_below {iterm} {
  set below {}
  set output [[$iterm getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $below
  }
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set below $net 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $below $next]} {
          lappend nets $next
        }
      }
    }
  }
  return $below
}

# ----------------------------------------------------------------------------
# Balancing passes
# ----------------------------------------------------------------------------
# Each branch, a gate clone or a leaf that drives flops, is brought to the
# registers' mean arrival at the slow corner. An early branch gets delay
# buffers at its input. A late one is fed from an earlier net of the free
# tree nearby, with buffers for the difference. A feed changed in one pass
# changes the loads of the nets around it, so passes repeat until no branch
# is off by more than the tolerance. A net takes one new branch a pass. In
# the first clock tree of run R6, eleven gate clones moved onto one net in
# the last pass and all came 50 ps late. For the same reason the last pass
# only adds delay. Before and
# after each pass the stage's own procedures open and close the edit.
proc balance_branches {label corner begin_edit end_edit} {
  set tolerance $::env(BALANCE_TOLERANCE_PS)
  set step $::env(BALANCE_STEP_PS)
  set most $::env(BALANCE_MAX_BUFFERS)
  set radius $::env(BALANCE_TAP_RADIUS_UM)

  lassign [register_mean $corner] low target high
  puts [format "%s balance: registers %.1f to %.1f ps at %s, mean %.1f ps" $label $low $high $corner $target]
  set branches [tree_branches]
  for {set pass 1} {$pass <= $::env(BALANCE_PASSES)} {incr pass} {
    $begin_edit
    set taps [free_taps $corner]
    set delayed 0
    set fed 0
    set fed_nets {}
    set index -1
    set measured {}
    foreach branch $branches {
      incr index
      lassign $branch iterm output pins group
      set arrival [mean_arrival $pins $corner]
      if {$arrival eq ""} continue
      if {$arrival < $target - $tolerance} {
        set count [expr {min($most, round(($target - $arrival) / $step))}]
        if {$count <= 0} continue
        if {$iterm eq ""} {
          lassign [[[lindex $group 0] getInst] getLocation] x y
          set iterm [delay_chain $output $group $count $x $y]
          lset branches $index [list $iterm $output $pins {}]
        } else {
          lassign [[$iterm getInst] getLocation] x y
          delay_chain [$iterm getNet] [list $iterm] $count $x $y
        }
        lappend measured [list $index $arrival $count]
        incr delayed
      } elseif {$arrival > $target + $tolerance && $iterm ne "" && $pass < $::env(BALANCE_PASSES)} {
        # Fed from the latest nearby net that is early enough
        set input [tree_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
        set wanted [expr {$input - ($arrival - $target)}]
        set below [nets_below $iterm]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_cost 1e9
        foreach tap $taps {
          lassign $tap net tap_arrival tap_x tap_y
          if {[dict exists $below $net] || [dict exists $fed_nets $net] || $net eq [$iterm getNet]
              || $tap_arrival > $wanted + $tolerance / 2.0} continue
          set distance [expr {abs($tap_x - double($x) / $::dbu) + abs($tap_y - double($y) / $::dbu)}]
          if {$distance > $radius} continue
          set cost [expr {$wanted - $tap_arrival + 0.2 * $distance}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
          }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect [lindex $best 0]
        dict set fed_nets [lindex $best 0] 1
        set count [expr {min($most, int(($wanted - [lindex $best 1]) / $step))}]
        if {$count > 0} {
          delay_chain [$iterm getNet] [list $iterm] $count $x $y
        }
        incr fed
      }
    }
    $end_edit

    # The delay of one buffer, as the first pass measured it
    if {$pass == 1} {
      set steps {}
      foreach entry $measured {
        lassign $entry index before count
        set after [mean_arrival [lindex $branches $index 2] $corner]
        if {$after ne ""} {
          lappend steps [expr {($after - $before) / $count}]
        }
      }
      if {[llength $steps]} {
        set step [expr {max(5.0, [mean $steps])}]
      }
    }
    lassign [register_mean $corner] low target high
    puts [format "%s balance pass %d: %d delayed, %d fed earlier, registers %.1f to %.1f ps, mean %.1f ps" \
      $label $pass $delayed $fed $low $high $target]
    if {!$delayed && !$fed} break
  }
  puts [format "%s balance: %d branches, %d delay buffers in all, %.1f ps each" \
    $label [llength $branches] $::balance_count $step]

  # The branches left furthest from the mean, for the record
  set left {}
  foreach branch $branches {
    lassign $branch iterm output pins group
    set arrival [mean_arrival $pins $corner]
    if {$arrival eq ""} continue
    set driver [net_driver $output]
    lassign [$driver getLocation] x y
    lappend left [list [expr {$arrival - $target}] [$output getName] [llength $pins] \
      [expr {$iterm eq "" ? "shared net" : [[$iterm getInst] getName]}] \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  set left [lsort -real -index 0 $left]
  foreach entry [concat [lrange $left 0 4] [lrange $left end-9 end]] {
    puts [format "%s balance left: %+6.1f ps %-32s %4d flops, input %-28s at (%.1f, %.1f)" $label {*}$entry]
  }
}

# ----------------------------------------------------------------------------
# Idle buffers
# ----------------------------------------------------------------------------
# A feed moved away can leave a tree buffer that drives nothing. It is
# removed with its net, and so is any buffer that then drives nothing.
proc remove_idle_clock_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}
