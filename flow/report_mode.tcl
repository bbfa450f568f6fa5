# ----------------------------------------------------------------------------
# report_mode.tcl : placed timing of one mode at the slow corner
# ----------------------------------------------------------------------------

source flow/setup.tcl

set mode $::env(MODE)
read_db $build/3_place.odb
read_sdc constraints/lre_$mode.sdc
load_rc
estimate_parasitics -placement

sta::redirect_string_begin
puts "Mode $mode, corner SS, parasitics from placement"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts [format "%-60s %-60s %8s" startpoint endpoint slack]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "%-60s %-60s %8.1f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
set text [sta::redirect_string_end]

set handle [open $reports/3_place_$mode.rpt w]
puts $handle $text
close $handle
puts $text
