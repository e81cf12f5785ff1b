set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# library and extraction rules of each corner
set corners [dict create \
  ss_100C_1v60 max \
  tt_025C_1v80 nom \
  ff_n40C_1v95 min]
if {![dict exists $corners $corner]} {
  puts "FAIL $corner: no such corner"
  exit 1
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corners $corner].calibre

read_db $::env(HANDOFF_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_SRAM_LIB)

# parasitics
# an unrouted database has no wires to extract, so it gets no SPEF
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "FAIL $corner: $::env(HANDOFF_DB) is not routed, no SPEF"
  exit 1
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $out/tsi_$corner.spef
read_spef $out/tsi_$corner.spef

# functional constraints
# the copy leaves out set_driving_cell, because write_timing_model would count
# the clock port's driver into every arc and the top level adds its own
set ::clock_tree_built 1
set ::scan_free 0
set channel [open $::env(TSI_ROOT)/constraints/tsi_func.sdc r]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $out/work/tsi_func_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel
source $view_sdc

# timing model
write_timing_model -library_name tsi_$corner -cell_name tsi $out/tsi_$corner.lib
puts "PASS $corner: tsi_$corner.lib and tsi_$corner.spef"
