# ----------------------------------------------------------------------------
# setup.tcl : kit views and stage settings for OpenROAD
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The kit's Liberty has arcs from output ports that OpenSTA flags on reading
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# RVT stays for the instantiated clock gate and the SDC's port driver only.
# SLVT is barred until the placement stage frees it for timing repair. Called
# once the design is linked.
proc restrict_cells {} {
  foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R *_ASAP7_75t_SL] {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics estimate
# ----------------------------------------------------------------------------
proc load_rc {} {
  source $::env(SET_RC_TCL)
}
