# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M7 supply pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M7 straps are the block's supply pins, where the chip's M8 grid lands. They
# carry each rail's current up to 20 um along the strap to the nearest M8
# crossing, and at 0.544 um every 10.8 um they held 26 to 29 mV of the 34 mV
# VSS drop of run R1 (limit 21 mV). Run R4 had four times that metal, as
# straps of 1.088 um every 5.4 um, and dropped 2.1%, but the deck allows
# horizontal M7 no wider than 0.64 um (M7.W.2). The same metal now comes as
# straps of 0.544 um every 2.7 um. Below M6 nothing enters the keep-out: its
# rows are cut and its M1 to M5 are obstructed, which the M5 straps stop at.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.600 -pitch 2.7  -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# M5 straps across each macro's M4 supply pins, joined to the core's M6
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells $::env(MACROS) -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
