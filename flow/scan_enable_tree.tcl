# ----------------------------------------------------------------------------
# scan_enable_tree.tcl : buffer tree for scan_en by placement cluster
# ----------------------------------------------------------------------------
# Sourced by the placement stage after the port buffers. Left to the electrical
# repair, the 14,000 scan enables of run R4 got a chain of 56 buffers, and
# shift setup at SS missed by 25.6 ps at the end of it. Here the enables are
# cut into clusters by location, each cluster gets a buffer at its centre, and
# the buffers are clustered again up to the port buffer.

source flow/cluster.tcl

set tree_block [ord::get_db_block]
set leaf_fanout $::env(SCAN_ENABLE_LEAF_FANOUT)
set upper_fanout $::env(SCAN_ENABLE_UPPER_FANOUT)
set leaf_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)]
set upper_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_UPPER_BUFFER)]

# The port buffer's output carries every enable
set port_net [[$tree_block findBTerm scan_en] getNet]
set enable_net ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$enable_net eq "" || $enable_net eq "NULL"} {
  error "scan_enable_tree: scan_en has no port buffer"
}

# The timing-driven global placement has already buffered the net for slew.
# Those buffers go, and their loads join the tree.
set sinks {}
set removed 0
set empty {}
set nets [list $enable_net]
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
      odb::dbInst_destroy $inst
      incr removed
      if {$output ne "NULL" && $output ne $enable_net} {
        lappend empty $output
      }
    } else {
      lassign [inst_center $inst] x y
      lappend sinks [list $iterm $x $y]
    }
  }
}
puts "Scan enable tree: [llength $sinks] enables, $removed placement buffers removed"

# ----------------------------------------------------------------------------
# Levels from the enables up
# ----------------------------------------------------------------------------
set level 0
set fanout $leaf_fanout
set master $leaf_master
while {[llength $sinks] > $upper_fanout} {
  set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  set drivers {}
  set index 0
  foreach group [split_sinks $sinks $groups] {
    set buffer [odb::dbInst_create $tree_block $master scan_en_buf_${level}_$index]
    set net [odb::dbNet_create $tree_block scan_en_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
    set y [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "Scan enable tree: level $level, $index buffers of [$master getName]"
  set sinks $drivers
  set fanout $upper_fanout
  set master $upper_master
  incr level
}

foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $enable_net
}
puts "Scan enable tree: [llength $sinks] top buffers on the port buffer"

foreach net $empty {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
global_connect
