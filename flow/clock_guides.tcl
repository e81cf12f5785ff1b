# global route of the clock nets alone, on a copy of the database that
# CLOCK_GUIDES_DB names; their guides go to CLOCK_GUIDES_FILE
read_db $::env(CLOCK_GUIDES_DB)
set block [ord::get_db_block]

# Every other signal net is removed from this copy, so the clock nets see
# the macros, the grid and the pins, and no other wire.
set clock_nets {}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  } else {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "clock guides: [llength $clock_nets] clock nets kept, $removed nets removed"

source [file join $::env(TSI_FLOW) route_layers.tcl]
foreach layer {met1 met2 met3 met4} adjustment $::env(TSI_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

set file [open $::env(CLOCK_GUIDES_FILE) w]
foreach net $clock_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $file [list [$net getName] [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isJumper] [$guide isConnectedToTerm]]
  }
}
close $file
