# ----------------------------------------------------------------------------
# cluster.tcl : placement clusters for gate clones and buffer trees
# ----------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Sinks are {object x y}. The set is cut across its longer side, in
# proportion to the groups on each side, until each part is one group.
proc split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink object x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set first_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $sinks]) * $first_groups / $groups)}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
