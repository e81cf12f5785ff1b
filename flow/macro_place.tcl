source [file join $::env(TSI_FLOW) geometry.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macros
# Two rows of five, turned so that the port 1 control edge faces the band.
# They are placed exactly, since snapping moves the data pins off the met3
# tracks. place_macro judges a turned macro by its unturned box and refuses
# the last of a row (MPL-0034), so the database is set directly.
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
lassign [tsi::band $block] band_y0 band_y1
puts [format "band from %.2f to %.2f um, %.1f um tall" $band_y0 $band_y1 [expr {$band_y1 - $band_y0}]]
