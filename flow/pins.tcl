source [file join $::env(TSI_FLOW) geometry.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]

# Pins are placed ahead of the macros, so the macro boxes come from the
# places that macro placement will take.
set boxes [dict create]
foreach place [tsi::macro_places $block $core_x0 $core_y0 $core_x1 $core_y1] {
  lassign $place slot x y orientation
  set master [[tsi::slot_instance $block $slot] getMaster]
  dict set boxes $slot [list $x $y [expr {$x + [$master getWidth] / double($micron)}] [expr {$y + [$master getHeight] / double($micron)}]]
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
    }
    set start [expr {$start + $pitch}]
  }
}

# rows of a stack's gap in um, between the halos or a halo and the core edge
proc gap_rows {stack gap} {
  upvar boxes boxes core_y0 core_y0 core_y1 core_y1
  set slots [set ::tsi::${stack}_stack]
  set south [expr {$gap == 0 ? $core_y0 : [lindex [dict get $boxes [lindex $slots [expr {$gap - 1}]]] 3] + $tsi::halo}]
  set north [expr {$gap == [llength $slots] ? $core_y1 : [lindex [dict get $boxes [lindex $slots $gap]] 1] - $tsi::halo}]
  return [list $south $north]
}

# lanes
# Each lane's pins enter through its own gap of its stack, on met3 two
# tracks apart, centred on the gap's rows: ingress on the west edge,
# egress on the east edge, lane 0 at the south die edge and lane 3 at the
# north die edge.
foreach stack {west east} prefix {ig eg} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set gap [lindex $tsi::lane_gaps $lane]
    lassign [gap_rows $stack $gap] south north
    set names [tsi::ports $block ${prefix}${lane}_*]
    if {([llength $names] - 1) * $tsi::lane_pin_pitch > $north - $south} {
      error "[llength $names] pins of ${prefix}${lane} do not fit the [format %.2f [expr {$north - $south}]] um of rows of $stack gap $gap"
    }
    place_group $names $stack [expr {($south + $north) / 2.0}] $tsi::lane_pin_pitch
    puts [format "lane pins: %d of %s in %s gap %d from %.2f to %.2f um" [llength $names] ${prefix}${lane} $stack $gap $south $north]
  }
}

# south pins
# One group in each south leg, centred on the leg's rows between the west
# or east stack's halo and the south row's halo.
set west_stack_east [lindex [dict get $boxes d0] 2]
set east_stack_west [lindex [dict get $boxes c0] 0]
set south_row [dict get $tsi::centre_rows south]
set south_x0 [lindex [dict get $boxes [lindex $south_row 0]] 0]
set south_x1 [lindex [dict get $boxes [lindex $south_row end]] 2]
set legs [list [list [expr {$west_stack_east + $tsi::halo}] [expr {$south_x0 - $tsi::halo}]] \
  [list [expr {$south_x1 + $tsi::halo}] [expr {$east_stack_west - $tsi::halo}]]]
foreach leg $legs group [list $tsi::clock_group $tsi::management_group] label {south-west south-east} {
  lassign $leg west east
  set names [tsi::ports $block $group]
  if {([llength $names] - 1) * $tsi::south_pitch > $east - $west} {
    error "[llength $names] south pins do not fit the [format %.1f [expr {$east - $west}]] um of the $label leg's rows"
  }
  place_group $names south [expr {($west + $east) / 2.0}] $tsi::south_pitch
  puts [format "south pins: %d in the %s leg from %.2f to %.2f um" [llength $names] $label $west $east]
}

# clock pin
# clk stands at the middle of the south edge, below S0, the place nearest
# to the farthest clock sinks at the north-east die edge.
set clock_x [expr {($south_x0 + $south_x1) / 2.0}]
place_group clk south $clock_x $tsi::south_pitch
puts [format "clock pin: clk on the south edge at %.2f um, below the south row" $clock_x]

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
