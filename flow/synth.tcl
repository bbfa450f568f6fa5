# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of lre_top at the slow corner
# ----------------------------------------------------------------------------

yosys -import

set top      $::env(DESIGN_NAME)
set out      $::env(BUILD_DIR)
set reports  $::env(BUILD_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------
# Every flavour is read as a black box: the RTL instantiates an RVT clock gate.
foreach lib $::env(LIBS_SS) {
  read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R *_ASAP7_75t_SL] {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}

read_slang -D SYNTHESIS --ignore-assertions --compat=vcs --keep-hierarchy \
  --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Register arrays become flops word by word here. Left to synth, its memory
# pass widens arrays such as u_sgr.dline and u_pack.sets into fewer, wider
# words and names the flops after those, so that a flop can carry the name of
# another RTL register and the sign-off's RTL comparison pairs them wrongly.
yosys proc
memory_collect
memory_map
opt_clean

# ----------------------------------------------------------------------------
# Register copies
# ----------------------------------------------------------------------------
# The RTL registers the ring head and centre once for each group of six lanes,
# each lane its own operand selects, and each macro wrapper its own BIST bus.
# Flat synthesis merges equal registers into one that drives many lanes or
# macros across the array: the head copies made the lane products the worst
# setup paths of run R3, and the merged selects those of run R4's first
# placement (-27 ps). They are kept.
foreach {module registers} {
  lre_corr      {head centre}
  lre_corr_lane {use_head use_tap use_centre}
  lre_corr_bank {bist_req_q bist_we_q bist_addr_q bist_data_q bist_odd_q}
  lre_ram_ubuf  {test_req test_cmp test_we test_addr test_data test_data_odd}
  lre_ram_sgr   {test_req test_cmp test_we test_addr test_data test_data_odd}
} {
  foreach register $registers {
    select -set copies "$module\$*/w:$register" %ci1 "$module\$*/t:\$*dff*" %i
    select -assert-min 1 @copies
    setattr -set keep 1 @copies
  }
}

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------
# The units below the top stay whole until mapping, so that the cell count of
# each can be reported. Everything is flattened before the netlist is written.
foreach unit [split [string trim [tee -q -s result.string select -list-mod $top/c:* %M]] "\n"] {
  if {$unit ne "" && ![string match *ASAP7* $unit] && ![string match fake* $unit]} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No full-adder map and no ABC pass inside synth: adders come from the
# Kogge-Stone lookahead map, and ABC maps the whole netlist once below.
synth -top $top -flatten -noabc -extra-map $::env(SYNTH_EXTRA_MAP) -run :fine
synth -top $top -noabc -extra-map $::env(SYNTH_EXTRA_MAP) -run fine:
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

setundef -zero

set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty {*}$dont_use \
  -constr $constr -D $::env(SYNTH_CLOCK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
set stat_libs {}
foreach lib $::env(LIBS_SS) {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat_units.txt stat -top $top {*}$stat_libs

# Cells per unit, by instance of the top
set handle [open $reports/synth_units.txt w]
puts $handle [format "%-24s %-28s %8s" instance module cells]
foreach line [split [string trim [tee -q -s result.string select -list $top/c:*]] "\n"] {
  set instance [lindex [split $line /] end]
  set module [string trim [tee -q -s result.string select -list-mod $line %M]]
  if {$module eq "" || [string match *ASAP7* $module]} continue
  set cells [llength [split [string trim [tee -q -s result.string select -list $module/c:*]] "\n"]]
  puts $handle [format "%-24s %-28s %8d" $instance $module $cells]
}
set top_cells [llength [split [string trim [tee -q -s result.string select -list $top/c:*]] "\n"]]
puts $handle [format "%-24s %-28s %8d" "(top, units included)" $top $top_cells]
close $handle

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
