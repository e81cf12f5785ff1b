source [file join $::env(TSI_FLOW) geometry.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# density of the channel blockages between macros
set density ""
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set density [$blockage getMaxDensity]
  }
}
if {$density eq ""} {
  error "no channel blockage between macros to take the density from"
}

# edge gaps and strips
# The gaps between the stacks' outer macros and the core edge, and the
# strips between a centre pair and the core edge, get the same partial
# blockage as the gaps between macros. Left open in the band floorplan, such
# channels filled with the profile and pending tables, whose wires then
# took the routing that every channel has to carry.
set halo [expr {round($tsi::halo * $micron)}]
set limit [expr {round($tsi::channel_limit * $micron)}]
set row [expr {round($tsi::row_height * $micron)}]
set added 0
foreach inst [tsi::srams $block] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set channels {}
  if {$y0 - [$core yMin] < $limit} { lappend channels [list [$box xMin] [$core yMin] [$box xMax] $y0] }
  if {[$core yMax] - $y1 < $limit} { lappend channels [list [$box xMin] $y1 [$box xMax] [$core yMax]] }
  if {$x0 - [$core xMin] < $limit} { lappend channels [list [$core xMin] [$box yMin] $x0 [$box yMax]] }
  if {[$core xMax] - $x1 < $limit} { lappend channels [list $x1 [$box yMin] [$core xMax] [$box yMax]] }
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x1 - $x0 < $row || $y1 - $y0 < $row} continue
    set blockage [odb::dbBlockage_create $block {*}$channel]
    $blockage setMaxDensity $density
    incr added
  }
}
puts "edge channel blockages: $added at $density%"

# north legs
# A north leg takes its die-edge gap's nets and half of the north strip's
# to the core region on most of its vertical tracks (the north-east leg
# about 180 of 222), so the pending table's cells that global placement put
# there sent their own nets over the north S macro and C3 (route-20). The
# north legs' rows get a partial blockage through global placement, as the
# gaps do.
set regions [tsi::regions $block]
foreach leg {nw ne} {
  lassign [dict get $regions legs $leg] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round(($x0 + $tsi::halo) * $micron)}] \
    [expr {round(($y0 + $tsi::halo) * $micron)}] [expr {round(($x1 - $tsi::halo) * $micron)}] [$core yMax]]
  $blockage setMaxDensity $tsi::north_leg_density
}
puts "north leg blockages: 2 at $tsi::north_leg_density%"
