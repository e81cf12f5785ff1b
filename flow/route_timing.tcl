# timing of a routed database in one mode at one corner, as sign-off reads
# it: the mode's own constraints, with one corner loaded
set mode $::env(ROUTE_TIMING_MODE)
set corner $::env(ROUTE_TIMING_CORNER)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_liberty $cell_libs/[dict get $corner_libs $corner]
read_liberty $::env(TSI_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(ROUTE_TIMING_DB)
read_spef $::env(ROUTE_TIMING_SPEF)

set ::clock_tree_built 1
source [file join $::env(TSI_ROOT) constraints tsi_$mode.sdc]

puts [format "route timing %s %s %s: setup %.3f ns (%d endpoints below 0), hold %.3f ns (%d endpoints below 0)" \
  $::env(ROUTE_TIMING_LABEL) $mode $corner [worst_slack -max] [sta::endpoint_violation_count max] \
  [worst_slack -min] [sta::endpoint_violation_count min]]
report_checks -path_delay min -format end -group_path_count 3
