# run by 'make long-paths' on the database in TIMING_DB: the longest
# full-cycle wires, at the slow corner with the functional constraints
# (OCV and uncertainty in), clocks propagated and placement parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc [file join $::env(TSI_ROOT) constraints tsi_func.sdc]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst {label from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} {
    error "no path for $label"
  }
  set path [lindex $paths 0]
  puts [format "%-40s slack %7.3f ns  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set c_capture [get_cells -hier {u_c*/p1_rdata*}]
worst "C capture to D port 1 address" $c_capture [get_pins -hier {u_d*/u_macro/addr1*}]
worst "C capture to S port 1 address" $c_capture [get_pins -hier {u_s*/u_macro/addr1*}]
worst "C capture to S port 0 address" $c_capture [get_pins -hier {u_s*/u_macro/addr0*}]
worst "D capture to egress registers" [get_cells -hier {u_d*/p1_rdata*}] [get_cells -hier {u_pipe/eg_data*}]
worst "S capture to egress registers" [get_cells -hier {u_s*/p*_rdata*}] [get_cells -hier {u_pipe/eg_data*}]
worst "S port 0 read to its capture" [get_pins -hier {u_s*/u_macro/clk0}] [get_cells -hier {u_s*/p0_rdata*}]
