# global route of a placed database, to judge a floorplan before the tree
# PROBE_DB is read, PROBE_DIR gets the routed database, the congestion
# report and the guides for channel_demand.py.
read_db $::env(PROBE_DB)

# The flow buffers the scan enable and builds the clock trees before its
# route. Unbuffered, a net of thousands of pins made the router stop
# (GRT-0228, an edge usage of 65,535), so the probe leaves such nets out.
set skipped {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 1000} {
    $net setSpecial
    lappend skipped "[$net getName] ([llength [$net getITerms]] pins)"
  }
}
puts "probe: left out [join $skipped {, }]"
set ::env(GLOBAL_ROUTE_ARGS) "-allow_congestion"
# no clock tree yet, so no trunk rule
set ::env(TSI_CLOCK_RULE) 0
source [file join $::env(TSI_FLOW) pre_global_route.tcl]
# The flow's global route takes its pin access points from detailed route,
# which adds about half again to the met1 demand, so the probe reads low
# (congestion-03 against route-05). Pin access on a placement that is not
# legal yet takes longer than the route, so the probe does without it.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_DIR)/congestion.rpt
write_db $::env(PROBE_DIR)/probe.odb
set ::env(DEMAND_DIR) $::env(PROBE_DIR)
source [file join $::env(TSI_ROOT) scripts channel_demand.tcl]
