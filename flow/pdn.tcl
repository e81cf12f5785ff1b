source [file join $::env(TSI_FLOW) geometry.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($micron)}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met5 straps over the macros' supply bars
# Turned, each macro's met4 supply bars run east-west beside the met5
# straps. Both rows stand on the strap pitch, so a power strap and a ground
# strap are set side by side over the northern pair of bars of every macro.
proc macro_bars {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {[[$inst getBBox] yMin] / double($micron)}]
  return [lmap bar [tsi::supply_bars [$inst getMaster] [$inst getOrient]] { expr {$y + $bar} }]
}
lassign [macro_bars [lindex [tsi::srams $block] 0]] power_bar ground_bar
# pdngen measures a strap's offset to its centre line
set offset [expr {fmod($power_bar - $core_y0, $tsi::met5_pitch)}]
set spacing [expr {$ground_bar - $power_bar - $tsi::met5_width}]
if {$spacing < $tsi::met5_width} {
  error "the supply bars are [expr {$ground_bar - $power_bar}] um apart, too close for two met5 straps"
}

# core grid
# met5 straps run east to west across the die and end on its west and east
# edges, where the chip grid feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $tsi::met5_width -pitch $tsi::met5_pitch -offset [format %.3f $offset] \
  -spacing [format %.3f $spacing] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram grid
# The met4 bars of each SRAM are tied to the met5 straps that lie over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $tsi::sram \
  -halo [list $tsi::halo $tsi::halo $tsi::halo $tsi::halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
