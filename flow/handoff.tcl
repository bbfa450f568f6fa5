# ----------------------------------------------------------------------------
# handoff.tcl : timing model of one mode and corner, and the LEF
# ----------------------------------------------------------------------------
# Started once for each view with VIEW=MODE_CORNER, so that each Liberty
# file is written with only its own corner loaded.

set build $::env(BUILD_DIR)
set out $build/handoff
file mkdir $out
lassign [split $::env(VIEW) _] mode corner

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The port drivers of the SDC are left out: write_timing_model would add the
# driver's delay to every arc, and the chip supplies its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/lre_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name lre_top_${mode}_${corner} -cell_name lre_top \
  $out/lre_top_${mode}_${corner}.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$mode eq "func" && $corner eq "tt"} {
  write_abstract_lef $out/lre_top.lef
}
