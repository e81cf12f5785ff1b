# antenna repair
# The router's estimate of the wire on each gate falls short of the layout
# that detailed route makes, so repair works to 30% under the rule. On the
# congested first pass the reroute after the first diodes ran for over half
# an hour (route-02), so TSI_ANTENNA_ROUNDS can hold it to a check.
if {$::env(TSI_ANTENNA_ROUNDS) > 0} {
  repair_antennas -iterations $::env(TSI_ANTENNA_ROUNDS) -ratio_margin 30
  check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# supplies of the diodes
global_connect
