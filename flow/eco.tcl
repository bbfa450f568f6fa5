# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# ECO_STEP=swap and then ECO_STEP=apply are the flow's ECO: threshold swaps
# alone, chosen on extracted parasitics and applied to the routed database. The rerouting ECO runs in three sessions. A
# second SDC cannot be read over port delays that count from the tree, so
# ECO_STEP=shift repairs hold in shift and ECO_STEP=func then func and bist,
# ending with a global route of every changed net. ECO_STEP=route is the
# detailed route, alone because its memory peak, with the timing views of two
# corners beside it, would not fit the machine.
set step $::env(ECO_STEP)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
if {$step eq "route"} {
  # The guides are the database's own, which the incremental global route
  # renewed for the changed nets. The full guide file, read over the routed
  # nets, left 2.3 million violations halfway through the first iteration.
  read_db $build/5_eco_grt.odb
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
  set_thread_count $::env(DETAILED_ROUTE_THREADS)
  detailed_route -output_drc $reports/5_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERS) -verbose 1
  check_antennas -report_file $reports/5_eco_antennas.rpt
  write_db $build/5_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Views at the slow, typical and fast corners
# ----------------------------------------------------------------------------
# The sign-off checks hold at TT as well, so the ECO times all three
# corners. The kit's typical views carry the fast ones' names with TT for FF.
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc worst_pin_slack {pins min_max} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc setup_wns {corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The timer keeps worst slack and TNS incrementally. After the hold swaps of
# run R6 it held -845.9 ps of setup at SS, at a scan enable pin whose own
# slack was +4152 ps, where a fresh session read +3.4 ps. Every summary is
# therefore read after a full timing update.
proc slack_lines {label} {
  sta::arrivals_invalid
  set lines {}
  foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-18s %-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts [join $lines \n]
  return $lines
}

# ----------------------------------------------------------------------------
# Threshold swaps applied to the routed database
# ----------------------------------------------------------------------------
if {$step eq "apply"} {
  read_db $build/5_2_leaf.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set handle [open $build/5_eco_swaps.txt]
  set count 0
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name in 5_2_leaf.odb"
    }
    $inst swapMaster [$db findMaster $master]
    incr count
  }
  close $handle

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "eco: $unrouted nets have no wire after the swaps"
  }
  puts "ECO apply: $count threshold swaps on the routed database"

  # Shift hold on the shift SDC
  # The flow's SDC holds test_mode at 0, so the swap session never sees a
  # chain link from the core into the register domain, whose clock comes
  # through the test clock mux in shift. Run R9 missed hold in shift at FF
  # by 4.3 ps on such a link. The swaps keep every wire, so the swap
  # session's extraction still holds. Only buffers whose fan-out ends at
  # scan inputs alone take a slower threshold here, since they carry no
  # function-mode path. They are swapped up to the ECO's hold margin.
  # The SPEF is read ahead of the SDC, so that the port budgets count from
  # the extracted tree.
  foreach corner {ss tt ff} {
    read_spef -corner $corner $build/5_eco_swap.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/lre_shift.sdc
  set_propagated_clock [all_clocks]
  set summary [slack_lines "shift before"]

  set scan_only {}
  proc scan_only {inst depth} {
    global scan_only
    set name [$inst getName]
    if {[dict exists $scan_only $name]} {
      return [dict get $scan_only $name]
    }
    set result 0
    set output [$inst findITerm Y]
    if {$depth < 8 && [string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"} {
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set result 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] eq "SI"} continue
          if {![scan_only [$iterm getInst] [expr {$depth + 1}]]} {
            set result 0
            break
          }
        }
      }
    }
    dict set scan_only $name $result
    return $result
  }

  set margin $::env(ECO_HOLD_MARGIN_PS)
  set shift_swaps {}
  foreach round {1 2 3} {
    set work {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
          lappend cells [get_cells -of_objects $pin]
        }
      }
      lappend work [list [get_property $path endpoint] $cells]
    }
    if {![llength $work]} break
    set round_swaps 0
    foreach entry $work {
      lassign $entry endpoint cells
      foreach cell $cells {
        if {[get_property $endpoint slack_min] >= $margin} break
        set inst [sta::sta_to_db_inst $cell]
        if {![scan_only $inst 0]} continue
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]
            && ![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} continue
        set before [get_property $endpoint slack_min]
        replace_cell $cell [lindex [get_lib_cells $slower] 0]
        if {[worst_pin_slack [get_pins -of_objects $cell] max] < $::env(ECO_SETUP_MARGIN_PS)
            || [get_property $endpoint slack_min] <= $before} {
          replace_cell $cell [lindex [get_lib_cells $master] 0]
          continue
        }
        dict set shift_swaps [$inst getName] $slower
        incr round_swaps
      }
    }
    if {!$round_swaps} break
  }
  lappend summary {*}[slack_lines "shift hold swaps"]
  lappend summary [format "%-18s shift hold swaps %d" apply [dict size $shift_swaps]]
  set handle [open $reports/5_eco_summary.txt a]
  puts $handle [join $summary \n]
  close $handle
  set handle [open $build/5_eco_shift_swaps.txt w]
  dict for {name master} $shift_swaps {
    puts $handle [list $name $master]
  }
  close $handle
  write_db $build/5_eco.odb
  exit
}

if {$step in {shift swap}} {
  read_db $build/5_2_leaf.odb
} else {
  read_db $build/5_eco_shift.odb
}
set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R] {
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The flow's extraction of run R1 read within 1 ps of the sign-off's, so the
# ECO is judged on it. The kit has one set of rules for both corners. Nets
# that the first session cut have no wires and are timed without them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_eco_$step.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/5_eco_$step.spef
}

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before_masters {}
set before_places {}
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [$inst getLocation]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {$step eq "shift"} {
  # Read before the tree counts as built, so the port delays carry no
  # reference pin. Measured from the ideal edge every input would then
  # look like a hold miss of a whole insertion delay, so hold from the
  # ports is left to the sign-off here. Shift setup has nanoseconds to spare.
  set ::clock_tree_built 0
  read_sdc constraints/lre_shift.sdc
  set_propagated_clock [all_clocks]
  set_false_path -hold -from [all_inputs]
  set summary [slack_lines "shift before"]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
  lappend summary {*}[slack_lines "shift repaired"]
} elseif {$step eq "swap"} {
  # Threshold swaps alone keep every cell's outline and pins, so the routing
  # stays as it is and no detailed route follows. A swap still reports its
  # nets to the global router, which crashes (addDirtyNet) unless an
  # incremental global route is open.
  global_route -start_incremental
  set ::clock_tree_built 1
  read_sdc flow/lre_flow.sdc
  set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
  set_propagated_clock [all_clocks]
  set summary [slack_lines "swap before"]

  # A setup miss launched by a macro is first taken on its clock. The
  # buffers that clock that macro alone take the faster threshold, which
  # brings its clock edge forward. The macro's write side then has less
  # setup and more hold, and its read side less hold, so a swap stays only
  # where every input of the macro keeps the setup margin and no hold
  # slack at its pins falls below zero. Run R6 left -4.1 ps on one unit
  # buffer macro whose tap, chosen at the clock tree stage, arrived late
  # after the balancing at global route.
  set late_macros {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      dict set late_macros [$inst getName] $cell
    }
  }
  set clock_swaps 0
  dict for {name macro} $late_macros {
    puts "ECO swap: setup miss launched by $name"
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $macro] {
      if {[sta::is_clock $pin]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set chain {}
    set net [[[sta::sta_to_db_inst $macro] findITerm clk] getNet]
    while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    foreach driver $chain {
      set cell [get_cells [$driver getName]]
      set master [get_property $cell ref_name]
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} continue
      set before [worst_pin_slack $outputs max]
      replace_cell $cell [lindex [get_lib_cells $faster] 0]
      if {[worst_pin_slack $outputs max] <= $before
          || [worst_pin_slack $inputs max] < $::env(ECO_SETUP_MARGIN_PS)
          || [worst_pin_slack $inputs min] < 0
          || [worst_pin_slack $outputs min] < 0} {
        replace_cell $cell [lindex [get_lib_cells $master] 0]
      } else {
        incr clock_swaps
        puts "ECO swap: [$driver getName] $master -> $faster, launch slack [format %.1f $before] -> [format %.1f [worst_pin_slack $outputs max]]"
      }
    }
  }
  lappend summary {*}[slack_lines "macro clocks"]
  lappend summary [format "%-18s macro clock swaps %d" swap $clock_swaps]

  # The swap move also sizes a cell up now and then, footprint or not. Such
  # a cell gets its old master back, since a new outline would need new
  # routing, and the swaps are tried again around it. Pin swaps are left
  # out: the apply step changes masters only, and in run R7 one pin swap
  # gave this session 11.6 ps of setup that the routed database never had.
  # A check before the swaps are written out holds every net's pins.
  set db [ord::get_db]
  set restored 0
  foreach round {1 2 3} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap \
      -match_cell_footprint -skip_pin_swap -repair_tns 100 -max_passes 4
    set swapped 0
    set round_restored 0
    foreach cell [get_cells *] {
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $before_masters $name]} {
        error "eco: $name is new, a swap ECO adds no cell"
      }
      set old [dict get $before_masters $name]
      if {$old eq $master} continue
      regsub {_ASAP7_75t_(L|SL)$} $old {} old_function
      regsub {_ASAP7_75t_(L|SL)$} $master {} new_function
      if {$old_function eq $new_function} {
        incr swapped
      } else {
        replace_cell $cell [lindex [get_lib_cells $old] 0]
        incr round_restored
      }
    }
    lappend summary {*}[slack_lines "swap round $round"]
    incr restored $round_restored
    if {$round_restored == 0} break
  }
  lappend summary {*}[slack_lines "swap kept"]
  lappend summary [format "%-18s cells given their old size again %d" swap $restored]
  lappend summary [format "%-18s threshold swaps %d" swap $swapped]

  # Setup misses left after the swaps take the faster threshold on their
  # flops, the launching flop for its clock-to-output delay and then the
  # capturing flop for its setup time. Scan flops are on the dont-use list,
  # so the repair above never swaps them, and run R7 stopped 5.3 ps short on
  # a path whose gates were all SLVT. A flop swap stays where its endpoint
  # gains and no hold slack at the flop's pins goes below zero. The paths
  # are read out first, since a swap frees them.
  set flop_swaps 0
  set work {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN_PS) \
                  -group_path_count 200 -endpoint_path_count 1] {
    lappend work [list [get_property $path startpoint] [get_property $path endpoint]]
  }
  foreach entry $work {
    lassign $entry startpoint endpoint
    foreach pin [list $startpoint $endpoint] {
      if {[get_property $endpoint slack_max] >= $::env(ECO_SETUP_MARGIN_PS)} break
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(DFF|SDF)} $master]} continue
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} continue
      set before [get_property $endpoint slack_max]
      set hold_before [worst_pin_slack [get_pins -of_objects $cell] min]
      replace_cell $cell [lindex [get_lib_cells $faster] 0]
      set hold [worst_pin_slack [get_pins -of_objects $cell] min]
      if {[get_property $endpoint slack_max] <= $before || ($hold < 0 && $hold < $hold_before)} {
        replace_cell $cell [lindex [get_lib_cells $master] 0]
      } else {
        incr flop_swaps
        puts "ECO swap: [get_full_name $cell] $master -> $faster, setup [format %.1f $before] -> [format %.1f [get_property $endpoint slack_max]] ps"
      }
    }
  }
  lappend summary {*}[slack_lines "flop swaps"]
  lappend summary [format "%-18s flop threshold swaps %d" swap $flop_swaps]

  # Pins over the slew target on extracted parasitics take the faster
  # threshold on the driver of their net. In run R7 the global-route
  # estimate read 238 ps on three nets of 66 to 91 um with x1 drivers, which
  # the extraction read at 320 to 350 ps, after the electrical repair had
  # judged them against 260 ps. Tie cells and macros drive no such net that
  # can be swapped, and clock nets are the tree's.
  set slew_swaps 0
  set slew_left {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set slew 0
    foreach pin $loads {
      set value [get_property $pin slew_max]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
    if {$slew <= $::env(ECO_SLEW_PS)} continue
    set cell [get_cells [$driver getName]]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
      lappend slew_left [format "%s %.1f ps" [$net getName] $slew]
      continue
    }
    set setup_before [worst_pin_slack [get_pins -of_objects $cell] max]
    set hold_before [worst_pin_slack [get_pins -of_objects $cell] min]
    replace_cell $cell [lindex [get_lib_cells $faster] 0]
    set after 0
    foreach pin $loads {
      set value [get_property $pin slew_max]
      if {$value ne "" && $value > $after} {
        set after $value
      }
    }
    set setup [worst_pin_slack [get_pins -of_objects $cell] max]
    set hold [worst_pin_slack [get_pins -of_objects $cell] min]
    if {$after >= $slew || ($hold < 0 && $hold < $hold_before)
        || ($setup < $::env(ECO_SETUP_MARGIN_PS) && $setup < $setup_before)} {
      replace_cell $cell [lindex [get_lib_cells $master] 0]
      lappend slew_left [format "%s %.1f ps" [$net getName] $slew]
      continue
    }
    incr slew_swaps
    puts "ECO swap: [$driver getName] $master -> $faster, slew [format %.1f $slew] -> [format %.1f $after] ps"
    if {$after > $::env(ECO_SLEW_PS)} {
      lappend slew_left [format "%s %.1f ps" [$net getName] $after]
    }
  }
  lappend summary [format "%-18s slew threshold swaps %d" swap $slew_swaps]
  foreach line $slew_left {
    lappend summary [format "%-18s slew over %d ps left: %s" swap $::env(ECO_SLEW_PS) $line]
  }

  # Hold misses left at any corner take slower thresholds on their own data
  # path, the launching flop first (LVT to RVT gave 8.8 ps on a chain link of
  # run R5, a hold buffer about 2 ps). A swap stays only where hold improves
  # and every path through the cell keeps the setup margin. The paths are
  # read out in full before the first swap, since a swap frees them. Cells
  # change by replace_cell, which keeps the timer's graph in step: after
  # swapMaster through the database, the same session read setup 11 ps
  # better than a fresh one (run R6).
  #
  # A swap that passes still loads the nets at its inputs and clock, so it
  # is undone where it takes the worst setup slack of a corner below zero,
  # or further below. That slack is read from the path ends, as the
  # timer's running worst slack can be stale between swaps.
  set corner_setup {}
  foreach corner {ss tt ff} {
    dict set corner_setup $corner [setup_wns $corner]
  }
  set hold_swaps 0
  set setup_refusals 0
  foreach round {1 2} {
    set work {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
          lappend cells [get_cells -of_objects $pin]
        }
      }
      lappend work [list [get_property $path endpoint] $cells]
    }
    if {![llength $work]} break
    foreach entry $work {
      lassign $entry endpoint cells
      foreach cell $cells {
        if {[get_property $endpoint slack_min] >= 0} break
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]
            && ![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} continue
        set before [get_property $endpoint slack_min]
        replace_cell $cell [lindex [get_lib_cells $slower] 0]
        set setup 1e9
        foreach pin [get_pins -of_objects $cell] {
          if {[sta::is_clock $pin]} continue
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack < $setup} {
            set setup $slack
          }
        }
        if {$setup < $::env(ECO_SETUP_MARGIN_PS) || [get_property $endpoint slack_min] <= $before} {
          replace_cell $cell [lindex [get_lib_cells $master] 0]
          continue
        }

        set after {}
        set misses {}
        dict for {corner worst} $corner_setup {
          set slack [setup_wns $corner]
          dict set after $corner $slack
          if {$slack < 0 && $slack < $worst} {
            lappend misses [format "%s %.1f ps" $corner $slack]
          }
        }
        if {[llength $misses]} {
          replace_cell $cell [lindex [get_lib_cells $master] 0]
          incr setup_refusals
          puts "ECO swap: [get_full_name $cell] $master -> $slower undone, setup [join $misses {, }]"
        } else {
          set corner_setup $after
          incr hold_swaps
        }
      }
    }
  }
  lappend summary {*}[slack_lines "hold swaps"]
  lappend summary [format "%-18s hold swaps %d" swap $hold_swaps]
  lappend summary [format "%-18s hold swaps undone for setup %d" swap $setup_refusals]
  set handle [open $reports/5_eco_summary.txt w]
  puts $handle [join $summary \n]
  close $handle

  # A swap ECO changes masters and nothing else
  set moved 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      puts "ECO swap: net $name has other pins than on the routed database"
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved nets changed pins in a swap ECO"
  }

  # Ending the incremental global route would destroy the wires of every net
  # that a swap touched, so the swaps are written out and applied to the
  # routed database by ECO_STEP=apply, in a session without the router.
  set handle [open $build/5_eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before_masters [$inst getName]]} {
      puts $handle [list [$inst getName] $master]
    }
  }
  close $handle
  exit
} else {
  # func and bist together, on the flow's SDC with bist_en free
  global_route -start_incremental
  set ::clock_tree_built 1
  read_sdc flow/lre_flow.sdc
  # scan_en into the register domain is held by case analysis at sign-off
  set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
  set_propagated_clock [all_clocks]
  set_max_transition $::env(MAX_SLEW_PS) [current_design]
  set_max_fanout $::env(MAX_FANOUT) [current_design]
  set summary [slack_lines "func+bist before"]
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 4
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
  lappend summary {*}[slack_lines "func+bist repaired"]
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move and
# the rest of the routing stays valid.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    dict set touched $name 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] \
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# Every net whose pins changed, or that reaches a moved or resized cell,
# loses its wires and is routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation]} {
    dict set touched $name 1
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  set wire [$net getWire]
  if {$changed && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    set wire NULL
  }
  if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $net
  }
}
set rerouted [llength $unrouted]
puts "ECO $step: [dict size $touched] cells new, resized or moved, $rerouted nets to route again"
lappend summary [format "%-18s cells new, resized or moved %d, nets rerouted %d" \
  "$step" [dict size $touched] $rerouted]

if {$step eq "shift"} {
  set handle [open $reports/5_eco_summary.txt w]
  puts $handle [join $summary \n]
  close $handle
  write_db $build/5_eco_shift.odb
  exit
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# The global router routes again only the nets that changed in this
# session. Nets that the shift session cut are marked for it by taking one
# pin off and back on.
foreach net $unrouted {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [lindex [$net getBTerms] 0]
    $bterm disconnect
    $bterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

set handle [open $reports/5_eco_summary.txt a]
puts $handle [join $summary \n]
close $handle

write_db $build/5_eco_grt.odb
