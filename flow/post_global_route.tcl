# antenna repair
# The router's estimate of the wire on each gate falls short of the layout
# that detailed route makes, so repair works to 30% under the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# supplies of the diodes
global_connect
