source [file join $::env(TSI_FLOW) geometry.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set places [tsi::macro_places $block [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
  [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]]
set lane_pitch 2.72

# band and south-row macro edges from the macro places
set band_y0 0.0
set band_y1 $die_height
set south_edges {}
foreach place $places {
  lassign $place slot x y orientation
  set master [[tsi::slot_instance $block $slot] getMaster]
  lassign [tsi::turned_size $master $orientation] width height
  set width [expr {$width / double($micron)}]
  set height [expr {$height / double($micron)}]
  if {$slot in [dict get $tsi::rows south]} {
    set band_y0 [expr {max($band_y0, $y + $height + $tsi::halo)}]
    lappend south_edges $x [expr {$x + $width}]
  } else {
    set band_y1 [expr {min($band_y1, $y - $tsi::halo)}]
  }
}

# a group of pins on one edge, centred on a point along it
proc place_group {names edge centre pitch} {
  upvar die_width die_width die_height die_height
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer met3 -location [list 0 $start] -pin_size {0.8 0.3} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer met3 -location [list $die_width $start] -pin_size {0.8 0.3} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer met2 -location [list $start 0] -pin_size {0.3 0.8} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer met2 -location [list $start $die_height] -pin_size {0.3 0.8} -force_to_die_boundary }
    }
    set start [expr {$start + $pitch}]
  }
}

# ingress lanes on the west edge of the band, lane 0 at the south
set band_height [expr {$band_y1 - $band_y0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set centre [expr {$band_y0 + ($lane + 0.5) * $band_height / 4.0}]
  place_group [tsi::ports $block ig${lane}_*] west $centre $lane_pitch
}

# egress lanes on the east edge of the band
# Lanes 2 and 3 sit at the north end, where their registers stay when the
# ECO revision moves their pins to the north edge.
set north_end [expr {$band_y1 - 2 * $lane_pitch}]
foreach lane {3 2 1 0} {
  set names [tsi::ports $block eg${lane}_*]
  set span [expr {([llength $names] - 1) * $lane_pitch}]
  place_group $names east [expr {$north_end - $span / 2.0}] $lane_pitch
  set north_end [expr {$north_end - $span - 4 * $lane_pitch}]
}

# south pins
# The two groups enter at the south ends of the channels that hold a D port
# 0 edge, whose unused dout0 pins leave the tracks free.
set south_pitch 1.38
set channels [tsi::d_port0_channels $block]
set edges [concat [expr {[$core xMin] / double($micron)}] [lsort -real $south_edges] [expr {[$core xMax] / double($micron)}]]
foreach channel $channels group [tsi::south_pin_groups $block] {
  set west [lindex $edges [expr {2 * $channel}]]
  set east [lindex $edges [expr {2 * $channel + 1}]]
  set names [tsi::ports $block $group]
  if {([llength $names] - 1) * $south_pitch > $east - $west} {
    error "[llength $names] south pins do not fit the [format %.1f [expr {$east - $west}]] um channel at $west um"
  }
  place_group $names south [expr {($west + $east) / 2.0}] $south_pitch
  puts [format "south pins: %d in the channel from %.2f to %.2f um" [llength $names] $west $east]
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a place: $missing"
}
