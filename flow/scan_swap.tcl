# ----------------------------------------------------------------------------
# scan_swap.tcl : replace DFFHQN flops by SDFH scan flops
# ----------------------------------------------------------------------------
# The reset synchronizers' flops have an asynchronous reset, map to DFFASRHQN
# and stay as they are. Until the chains are stitched, each SI takes the
# flop's own QN, which loads it like a chain would, and SE takes scan_en.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    lappend swap_list [list $inst $drive $flavour]
  } elseif {[string match DFF* $name]} {
    lappend kept "[$inst getName] ($name)"
  }
}

foreach item $swap_list {
  lassign $item inst drive flavour
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "Scan swap: $swapped flops swapped to SDFH, [llength $kept] kept"
foreach name $kept {
  puts "Scan swap: kept $name"
}
if {[llength $kept] != 4} {
  error "scan_swap: expected the 4 reset synchronizer flops outside scan, found [llength $kept]"
}
