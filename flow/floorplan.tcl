# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro bands, keep-out, pins and grid
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
restrict_cells
read_sdc flow/lre_flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set row_h [um [$site getHeight]]
set site_w [um [$site getWidth]]
set aspect $::env(CORE_ASPECT)
set target $::env(CORE_UTILIZATION)

# The outline is fixed from RTL freeze on. The sizing from the utilization
# target stays for a change of outline, which the settings must then name.
if {$::env(CORE_WIDTH_UM) ne "" && $::env(CORE_HEIGHT_UM) ne ""} {
  set core_w $::env(CORE_WIDTH_UM)
  set core_h $::env(CORE_HEIGHT_UM)
} else {
  set core_area [expr {($std_area + $macro_area) / $target}]
  set core_h [expr {round(sqrt($core_area / $aspect) / $row_h) * $row_h}]
  set core_w [expr {round($core_h * $aspect / $site_w) * $site_w}]
}

# Margins in the same ratio keep the die at the core's aspect
set margin_y [expr {4 * $row_h}]
set margin_x [expr {round($margin_y * $aspect / $site_w) * $site_w}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set utilization [expr {($std_area + $macro_area) / ($core_w * $core_h)}]

puts [format "Floorplan: standard cells %.1f um2, macros %.1f um2" $std_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $core_w $core_h [expr {$core_w * $core_h}] $die_w $die_h]
puts [format "Floorplan: utilization at synthesis %.2f%%, aspect %.4f" \
  [expr {100 * $utilization}] [expr {$core_w / $core_h}]]

set handle [open $reports/floorplan_area.txt w]
puts $handle "std_area_um2     $std_area"
puts $handle "macro_area_um2   $macro_area"
puts $handle "core_w_um        $core_w"
puts $handle "core_h_um        $core_h"
puts $handle "die_w_um         $die_w"
puts $handle "die_h_um         $die_h"
puts $handle "utilization      $utilization"
close $handle

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro helpers
# ----------------------------------------------------------------------------
proc snap_x {x} { return [expr {$::x0 + round(($x - $::x0) / $::site_w) * $::site_w}] }

# A macro's M4 pins sit on the M4 tracks when its origin is on the M4 pitch,
# so a macro takes the nearest row whose edge is on that pitch too.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
proc snap_y {y} {
  set row [expr {round(($y - $::y0) / $::row_h)}]
  for {set step 0} {$step < 64} {incr step} {
    foreach candidate [list [expr {$row + $step}] [expr {$row - $step}]] {
      set edge [expr {$::y0 + $candidate * $::row_h}]
      if {round($edge * $::dbu) % $::m4_pitch == 0} {
        return $edge
      }
    }
  }
  error "snap_y: no row on the M4 pitch near $y"
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {\[(\d+)\\?\]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Macro pins are all on the west edge at R0. A pair stands MY then R0 so that
# both pin edges face the channel between them, and pairs stand back to back.
# Returns the channel rectangles.
proc place_pairs {insts centres channel y} {
  set rects {}
  foreach {west east} $insts centre $centres {
    lassign [master_size $west] w h
    set x_west [snap_x [expr {$centre - $channel / 2.0 - $w}]]
    set x_east [snap_x [expr {$centre + $channel / 2.0}]]
    place_macro -macro_name [$west getName] -location [list $x_west $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0 -exact
    lappend rects [list [expr {$x_west + $w}] $y $x_east [expr {$y + $h}]]
  }
  return $rects
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------
# West to east: loader, the macro span, then solver, divider, packer,
# registers and BIST. Within the span the unit buffer row sits in the middle,
# the correlation banks north of it and the self-guided macros south. The
# span is set by the buffer row and leans west, since the east band holds
# more logic than the loader.
set x0 $margin_x
set y0 $margin_y
set ubuf_channel $::env(UBUF_CHANNEL_UM)
set back_gap 4.32
set halo $::env(MACRO_HALO_UM)

set ubuf [macros_of fakeram_256x128]
set ubuf_pairs [expr {[llength $ubuf] / 2}]
lassign [master_size [lindex $ubuf 0]] ubuf_w ubuf_h
set span [expr {[llength $ubuf] * $ubuf_w + $ubuf_pairs * $ubuf_channel + ($ubuf_pairs - 1) * $back_gap}]
set span_west [expr {$x0 + 0.46 * $core_w - $span / 2.0}]
set span_east [expr {$span_west + $span}]
puts [format "Floorplan: macro span %.2f to %.2f um, west band %.2f um, east band %.2f um" \
  $span_west $span_east [expr {$span_west - $x0}] [expr {$x0 + $core_w - $span_east}]]

# ----------------------------------------------------------------------------
# Unit buffer row
# ----------------------------------------------------------------------------
set ubuf_y [snap_y [expr {$y0 + 0.42 * ($core_h - $ubuf_h)}]]
set pitch [expr {$span / $ubuf_pairs}]
set centres {}
for {set i 0} {$i < $ubuf_pairs} {incr i} {
  lappend centres [expr {$span_west + ($i + 0.5) * $pitch}]
}
puts [format "Floorplan: unit buffer channels %.2f um at y %.2f" $ubuf_channel $ubuf_y]
set ubuf_channels [place_pairs $ubuf $centres $ubuf_channel $ubuf_y]
set ubuf_top [expr {$ubuf_y + $ubuf_h}]

# ----------------------------------------------------------------------------
# Correlation banks, north band
# ----------------------------------------------------------------------------
# Each channel holds its lane pair's multipliers and adders.
set banks [macros_of fakeregfile_64x64]
lassign [master_size [lindex $banks 0]] bank_w bank_h
set bank_pairs [expr {[llength $banks] / 2}]
set pitch [expr {$span / $bank_pairs}]
set bank_channel [expr {$pitch - 2 * $bank_w - $back_gap}]
set north_h [expr {$y0 + $core_h - $ubuf_top}]
set bank_y [snap_y [expr {$ubuf_top + 0.5 * ($north_h - $bank_h)}]]
set centres {}
for {set i 0} {$i < $bank_pairs} {incr i} {
  lappend centres [expr {$span_west + ($i + 0.5) * $pitch}]
}
puts [format "Floorplan: correlation channels %.2f um at y %.2f" $bank_channel $bank_y]
place_pairs $banks $centres $bank_channel $bank_y

# ----------------------------------------------------------------------------
# Self-guided macros, south band
# ----------------------------------------------------------------------------
# Two pairs under the east half of the buffer row, clear of the keep-out
set sgr [macros_of fakeregfile_128x64]
lassign [master_size [lindex $sgr 0]] sgr_w sgr_h
set south_h [expr {$ubuf_y - $y0}]
set sgr_y [snap_y [expr {$y0 + 0.5 * ($south_h - $sgr_h)}]]
set centres [list [expr {$span_west + 0.40 * $span}] [expr {$span_west + 0.75 * $span}]]
set sgr_channels [place_pairs $sgr $centres $bank_channel $sgr_y]

foreach inst [concat $ubuf $banks $sgr] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# The buffer channels carry the write data from the west and the read data to
# both engines. Soft blockages keep unrelated logic out of them, while repair
# buffers and the wrappers' own cells may still land there.
foreach rect $ubuf_channels {
  lassign $rect llx lly urx ury
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($llx + $halo) * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round(($urx - $halo) * $dbu)}] [expr {round($ury * $dbu)}]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The southwest corner belongs to the chip's process and thermal monitor: no
# cells or macros, and routing only on M6 and M7.
set keepout $::env(KEEPOUT_UM)
set keepout_halo $::env(KEEPOUT_HALO_UM)
set edge [expr {round(($keepout + $keepout_halo) * $dbu)}]
odb::dbBlockage_create $block 0 0 $edge $edge
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 0 [expr {round($keepout * $dbu)}] [expr {round($keepout * $dbu)}]
}

# Rows end at the blockage, so that no rail runs under the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $edge || [$box xMin] >= $edge} continue
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  set first [expr {int(ceil(double($edge - [$box xMin]) / $spacing))}]
  set count [expr {[$row getSiteCount] - $first}]
  set origin_x [expr {[$box xMin] + $first * $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $count $spacing
}

# ----------------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Samples on the west edge above the keep-out, results on the east edge, and
# clocks, resets, registers, scan and BIST on the north edge.
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

set west_low [expr {$keepout + $keepout_halo + 4.0}]
set third [expr {$die_w / 3.0}]
set_io_pin_constraint -pin_names [ports_like smp_*] -region left:$west_low-*
set_io_pin_constraint -pin_names [ports_like res_*] -region right:*
set_io_pin_constraint -pin_names [ports_like {scan_* test_mode}] -region top:0-$third
set_io_pin_constraint -pin_names [ports_like {clk rst_n reg_clk reg_rst_n}] \
  -region top:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [ports_like {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* bist_*}] \
  -region top:[expr {2 * $third}]-*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.5 \
  -exclude bottom:* -exclude left:0-$west_low

# ----------------------------------------------------------------------------
# Scan flops and power grid
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl
source flow/pdn.tcl

write_db $build/2_floorplan.odb
