# ----------------------------------------------------------------------------
# detail_route.tcl : detailed route of the global-routed database
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(DETAILED_ROUTE_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $build/5_1_grt.odb
read_guides $build/route.guide

# Clock buffers that the balancing at global route left driving nothing
source flow/balance.tcl
set block [ord::get_db_block]
puts "Detailed route: [remove_idle_clock_buffers] idle clock tree buffers removed"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERS) -verbose 1

check_antennas -report_file $reports/5_route_antennas.rpt
write_db $build/5_route.odb
