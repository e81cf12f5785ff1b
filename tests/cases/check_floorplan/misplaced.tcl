# The floorplan check must fail on this copy of a placed database for each
# fault alone. Every fault touches its own macro, pin or region, and the
# capture and port registers are first set beside their pins, so that each
# verdict fails for one reason. FAULT_INPUT names the placed database and
# FAULT_OUTPUT the copy.
set root [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source [file join $root flow geometry.tcl]

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($tsi::halo * $micron)}]

proc macro {slot} {
  return [tsi::slot_instance [ord::get_db_block] $slot]
}

proc halo_box {inst} {
  global halo
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc place_centre {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
}

# A moved macro takes its halo along. Rows are cut back and cells moved out
# of the new halo, so that only the fault's own verdict fails.
proc clear_halo {inst} {
  set block [ord::get_db_block]
  lassign [halo_box $inst] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lassign [$row getOrigin] origin_x origin_y
    set spacing [$row getSpacing]
    set pieces [list $origin_x [expr {($x0 - $origin_x) / $spacing}]]
    set start [expr {$origin_x + (($x1 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    lappend pieces $start [expr {([$box xMax] - $start) / $spacing}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set part 0
    foreach {x count} $pieces {
      if {$count > 0} {
        odb::dbRow_create $block ${name}_[incr part] $site $x $origin_y $orient $direction $count $spacing
      }
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - [$box getDX]}] [$box yMin]] \
                    [list [expr {$x1 - $x}] $x1 [$box yMin]] \
                    [list [expr {$y - $y0}] [$box xMin] [expr {$y0 - [$box getDY]}]] \
                    [list [expr {$y1 - $y}] [$box xMin] $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
    set status [$cell getPlacementStatus]
    $cell setPlacementStatus PLACED
    $cell setLocation $new_x $new_y
    $cell setPlacementStatus $status
  }
}

proc move_macro {inst dx dy} {
  global micron
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $micron)}] [expr {$y + round($dy * $micron)}]
  $inst setPlacementStatus FIRM
  clear_halo $inst
}

# macro order: the first two data macros of the south row swap places
set west [macro d0]
set east [macro d1]
set west_place [$west getLocation]
set east_place [$east getLocation]
foreach inst [list $west $east] {
  $inst setPlacementStatus PLACED
}
$west setLocation {*}$east_place
$east setLocation {*}$west_place
foreach inst [list $west $east] {
  $inst setPlacementStatus FIRM
}
puts "order fault: [$west getName] and [$east getName] swapped"

# orientation: a north-row macro turned as the south row is, on its own box
set turned [macro c2]
set place [$turned getLocation]
set orientation [tsi::orientation [$turned getMaster] south]
$turned setPlacementStatus PLACED
$turned setOrient $orientation
$turned setLocation {*}$place
$turned setPlacementStatus FIRM
puts "orientation fault: [$turned getName] in $orientation"

# channel: the south row's channel between S0 and C0 narrowed by 5 um
move_macro [macro c0] -5.0 0.0
puts "channel fault: [[macro c0] getName] 5 um west"

# ECO reserve: the north row's east channel narrowed by 5 um
move_macro [macro c3] 5.0 0.0
puts "reserve fault: [[macro c3] getName] 5 um east"

# die-facing edge 2 um off the halo
move_macro [macro c1] 0.0 2.0
puts "edge fault: [[macro c1] getName] 2 um north"

# status
[macro d3] setPlacementStatus PLACED
puts "status fault: [[macro d3] getName] PLACED"

# pins
# Each pin moves within the band or the south edge, clear of the others.
lassign [tsi::band $block] band_y0 band_y1
set die_x [expr {[$die xMax] / double($micron)}]
proc pin_y {name} {
  global micron
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}
proc pin_x {name} {
  global micron
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
}
proc lane_span {pattern} {
  set ys [lmap name [tsi::ports [ord::get_db_block] $pattern] { pin_y $name }]
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

place_pin -pin_name {ig0_ts[0]} -layer met3 -location [list $die_x [expr {$band_y0 + 30.0}]] -pin_size {0.8 0.3} -force_to_die_boundary
puts "ingress fault: ig0_ts\[0\] on the east edge"

lassign [lane_span ig1_*] lane1_low lane1_high
lassign [lane_span ig2_*] lane2_low
set y [expr {($lane1_high + $lane2_low) / 2.0}]
place_pin -pin_name ig3_valid -layer met3 -location [list 0 $y] -pin_size {0.8 0.3} -force_to_die_boundary
puts [format "lane order fault: ig3_valid at %.2f um, between lanes 1 and 2" $y]

place_pin -pin_name eg3_valid -layer met3 -location [list $die_x [expr {$band_y1 + 50.0}]] -pin_size {0.8 0.3} -force_to_die_boundary
puts "egress fault: eg3_valid 50 um north of the band"

lassign [lane_span eg0_*] lane0_low
set y [expr {($band_y0 + $lane0_low) / 2.0}]
place_pin -pin_name eg2_valid -layer met3 -location [list $die_x $y] -pin_size {0.8 0.3} -force_to_die_boundary
puts [format "egress half fault: eg2_valid at %.2f um, south of lane 0" $y]

# The south groups trade one pin each.
set management_x [pin_x mrst_n]
set clock_x [pin_x scan_en]
place_pin -pin_name scan_en -layer met2 -location [list [expr {$management_x + 0.69}] 0] -pin_size {0.3 0.8} -force_to_die_boundary
place_pin -pin_name mrst_n -layer met2 -location [list [expr {$clock_x + 0.69}] 0] -pin_size {0.3 0.8} -force_to_die_boundary
puts "south pin fault: scan_en and mrst_n swapped"

# points in halos
set keepouts [lmap inst [tsi::srams $block] { halo_box $inst }]
proc clear_point {x y} {
  global keepouts micron
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set x [expr {$x - $x0 < $x1 - $x ? $x0 - $micron : $x1 + $micron}]
  }
  return [list $x $y]
}

proc buffer_output {inst} {
  if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return ""
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# capture registers beside their pins, then one 200 um toward the band
set captures {}
foreach macro [tsi::srams $block] {
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![regexp {^dout[01]\[} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $halo - 2 * $micron : [$box xMax] + $halo + 2 * $micron}]
    set flops {}
    foreach load [input_loads [$pin getNet]] {
      set inst [$load getInst]
      if {$inst eq $macro} continue
      if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
        continue
      }
      set net [output_net $inst]
      if {$net eq "NULL"} continue
      set next [input_loads $net]
      if {[llength $next] == 1 && [[[[lindex $next 0] getInst] getMaster] isSequential]} {
        lappend flops [[lindex $next 0] getInst]
      } elseif {[buffer_output $inst] ne ""} {
        foreach entry $next {
          if {[[[$entry getInst] getMaster] isSequential] && [[$entry getMTerm] getName] eq "D"} {
            lappend flops [$entry getInst]
          }
        }
      }
    }
    foreach flop $flops {
      place_centre $flop $x $y
      lappend captures $flop
    }
  }
}
set far [lindex $captures 0]
set box [$far getBBox]
set step [expr {[$box yMin] < ([$core yMin] + [$core yMax]) / 2 ? 200 : -200}]
$far setLocation [$box xMin] [expr {[$box yMin] + $step * $micron}]
puts "capture fault: [llength $captures] beside their pins, [$far getName] $step um along y"

# port registers beside their pins, then one 200 um away
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(ig[0-3]_|eg[0-3]_(strobe|ts|mfp)|fr_)} $name]} {
    set direction in
  } elseif {[regexp {^eg[0-3]_(data|valid)} $name]} {
    set direction out
  } else {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$x < [$core xMin]} {
    set x [expr {[$core xMin] + 10 * $micron}]
  } elseif {$x > [$core xMax]} {
    set x [expr {[$core xMax] - 10 * $micron}]
  } elseif {$y < [$core yMin]} {
    set y [expr {[$core yMin] + 5 * $micron}]
  } else {
    set y [expr {[$core yMax] - 5 * $micron}]
  }
  lassign [clear_point $x $y] x y
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set sequential [[$inst getMaster] isSequential]
      if {$direction eq "in" && [$iterm isInputSignal]} {
        if {$sequential && [[$iterm getMTerm] getName] eq "D"} {
          place_centre $inst $x $y
          dict set ports $name $inst
        } elseif {[buffer_output $inst] ni {"" NULL}} {
          lappend nets [buffer_output $inst]
        }
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        if {$sequential} {
          place_centre $inst $x $y
          dict set ports $name $inst
        } elseif {[buffer_output $inst] ni {"" NULL}} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
          }
        }
      }
    }
  }
}
set far [dict get $ports ig0_data\[0\]]
set box [$far getBBox]
$far setLocation [expr {[$box xMin] + 200 * $micron}] [$box yMin]
puts "port fault: [dict size $ports] ports with their registers beside the pin, [$far getName] 200 um east"

# band filled to 65%
# The channels hold too little logic to lift the band over its limit, so
# unconnected buffers are added at random points in the band.
lassign [tsi::band $block] band_y0 band_y1
set y0 [expr {round($band_y0 * $micron)}]
set y1 [expr {round($band_y1 * $micron)}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$height > 0} {
    set row_area [expr {$row_area + double([$box dx]) * $height}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $y0 && $y < $y1} {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
}
set filler [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set added 0
expr {srand(7)}
while {$cell_area < 0.65 * $row_area} {
  set inst [odb::dbInst_create $block $filler band_fill_[incr added]]
  set x [expr {[$core xMin] + 100 * $micron + rand() * ([$core dx] - 200 * $micron)}]
  set y [expr {$y0 + 10 * $micron + rand() * ($y1 - $y0 - 20 * $micron)}]
  place_centre $inst $x $y
  $inst setPlacementStatus PLACED
  set cell_area [expr {$cell_area + double([$filler getWidth]) * [$filler getHeight]}]
}
puts [format "band fault: %d buffers added, %.1f%% of the band's rows" $added [expr {100.0 * $cell_area / $row_area}]]

write_db $::env(FAULT_OUTPUT)
