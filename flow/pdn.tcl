source [file join $::env(TSI_FLOW) geometry.tcl]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# met5 straps run east to west across the die and end on its west and east
# edges, where the chip grid feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram grid
# The met4 ring bars of each SRAM are tied to the met5 straps that cross it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $tsi::sram \
  -halo [list $tsi::halo $tsi::halo $tsi::halo $tsi::halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
