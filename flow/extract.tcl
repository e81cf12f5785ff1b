# parasitics of a routed database, in a process of its own
# Extraction rewrites every wire in path order without the detailed
# router's minimum-area patches, so no database is written after it.
read_db $::env(EXTRACT_DB)
source [file join [file dirname [info script]] wire_patches.tcl]
lassign [wire_patches] rectangles nets
puts "extract: $rectangles patch rectangles on $nets nets in $::env(EXTRACT_DB)"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
