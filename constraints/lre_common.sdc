# ----------------------------------------------------------------------------
# lre_common.sdc : clocks, ports and exceptions for every mode
# ----------------------------------------------------------------------------
# Units are ps and fF. The mode file sets lre_mode and its case analysis first.

set test_shift [expr {$lre_mode eq "shift"}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$test_shift} {
  create_clock -name clk -period 5000 [get_ports clk]
} else {
  create_clock -name clk     -period 941   [get_ports clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan shift: one clock, every pin 2250 ps from the edge
# ----------------------------------------------------------------------------
if {$test_shift} {
  set shift_inputs [get_ports -filter "direction == input" {rst_n reg_rst_n smp_* res_* reg_req reg_we reg_addr[*] reg_wdata[*] test_mode scan_* bist_*}]
  set shift_outputs [all_outputs]
  set_input_delay  {*}$core -max 2250 $shift_inputs
  set_input_delay  {*}$core -min 0    $shift_inputs
  set_output_delay {*}$core -max 2250 $shift_outputs
  set_output_delay {*}$core -min 0    $shift_outputs
  return
}

# ----------------------------------------------------------------------------
# clk: sample stream
# ----------------------------------------------------------------------------
set smp_inputs [get_ports {smp_valid smp_data[*] smp_first smp_plane[*]}]
set_input_delay  {*}$core -max 376 $smp_inputs
set_input_delay  {*}$core -min 0   $smp_inputs
set_output_delay {*}$core -max 376 [get_ports smp_ready]
set_output_delay {*}$core -min 0   [get_ports smp_ready]

# ----------------------------------------------------------------------------
# clk: result stream
# ----------------------------------------------------------------------------
set res_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay  {*}$core -max 470 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]
set_output_delay {*}$core -max 470 $res_outputs
set_output_delay {*}$core -min 0   $res_outputs

# ----------------------------------------------------------------------------
# clk: scan pins outside shift
# ----------------------------------------------------------------------------
# Unused in these modes. They get the result budget so that the chain ends
# stay constrained once the chains are stitched.
set_input_delay  {*}$core -max 470 [get_ports scan_in[*]]
set_input_delay  {*}$core -min 0   [get_ports scan_in[*]]
set_output_delay {*}$core -max 470 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0   [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# clk: BIST pins
# ----------------------------------------------------------------------------
# bist_start is asynchronous and enters through a two-flop synchronizer, so it
# is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 941 -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# bist_done and bist_fail are registered and change once, at the end of a run,
# then hold until the next start or reset. The tester or chip controller reads
# them with its own clock, so only their delay is bounded, to one core period.
set_max_delay -ignore_clock_latency 941 -to [get_ports {bist_done bist_fail}]

# ----------------------------------------------------------------------------
# reg_clk: register port
# ----------------------------------------------------------------------------
set reg [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg -max 4000 $reg_inputs
set_input_delay  {*}$reg -min 0    $reg_inputs
set_output_delay {*}$reg -max 4000 $reg_outputs
set_output_delay {*}$reg -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and reg_rst_n assert asynchronously into their reset synchronizers,
# which release them on their own clock. Their delay is bounded to one core
# period and removal is not checked.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------
# The domains are asynchronous and meet only at two-flop synchronizers and at
# handshakes whose data is held until the request is seen. Each crossing is
# bounded to one core period, so held data settles before the synchronized
# request can sample it, and hold between the unrelated clocks is not checked.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
