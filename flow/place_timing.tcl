# run by 'make place-timing' on the database in TIMING_DB, in the
# functional mode as sign-off reads it
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
read_sdc [file join $::env(TSI_ROOT) constraints tsi_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns -max
report_wns -max
report_worst_slack -max
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
