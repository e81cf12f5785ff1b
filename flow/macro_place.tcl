source [file join $::env(TSI_FLOW) geometry.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macros
# D0 to D3 stacked along the west edge, C0 to C3 along the east edge, S0
# and S1 side by side at the south centre and S2 and S3 at the north
# centre, unturned, each in the orientation that flow/geometry.tcl derives. They are placed exactly, since the gaps
# and strips are derived to the row, and the database is set directly.
set places [tsi::macro_places $block [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
  [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]]
foreach place $places {
  lassign $place slot x y orientation
  set inst [tsi::slot_instance $block $slot]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $micron) || [$box yMin] != round($y * $micron) || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $slot lands at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not at $x $y inside the core"
  }
  puts "macro $slot at $x $y $orientation"
}
foreach name {core} {
  lassign [dict get [tsi::regions $block] $name] x0 y0 x1 y1
  puts [format "core region from %.2f %.2f to %.2f %.2f um, %.1f x %.1f um" $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
