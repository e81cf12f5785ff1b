source [file join $::env(TSI_FLOW) geometry.tcl]

# cells off the macros before legalization
# Timing repair puts its buffers on the straight wires of its own estimate,
# which cross the macros, and legalization takes each to the nearest free
# site: a chain over a macro falls into the channels on both of its sides by
# turns, and every link of it then crosses the macro (route-11: 759 buffers
# over the macros after repair, on nets with 45% of the global route
# overflow over the macros). Each cell that stands over a macro or its halo
# goes instead to the channel on the macro's west or east side at its
# height, or to the band above the macro at its x, whichever is nearer to
# the other pins of its nets along the free area: between two places of one
# macro row that a macro separates, that is up to the band and back. Cells
# whose neighbours also move are settled over a few passes. Legalization
# then takes them to the nearest free sites there.
proc ::tsi_off_macros {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($tsi::halo * $micron)}]
  set step [expr {round($tsi::row_height * $micron)}]

  # macro boxes with their halos, and each row's span and band edge
  set macros {}
  foreach row {south north} {
    set boxes {}
    foreach slot [dict get $tsi::rows $row] {
      set box [[tsi::slot_instance $block $slot] getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set edge [expr {$row eq "south" ? $y1 : $y0}]
    foreach box $boxes {
      lappend macros [concat $box $row $y0 $y1 $edge]
    }
  }

  # the macro box that separates two points of one row, if any
  proc ::tsi_off_apart {macros px py qx qy} {
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1 row ry0 ry1 edge
      if {$py < $ry0 || $py > $ry1 || $qy < $ry0 || $qy > $ry1} continue
      if {min($px, $qx) < $x1 && max($px, $qx) > $x0} {
        return $edge
      }
    }
    return {}
  }
  proc ::tsi_off_distance {macros px py qx qy} {
    set edge [::tsi_off_apart $macros $px $py $qx $qy]
    if {$edge eq ""} {
      return [expr {abs($px - $qx) + abs($py - $qy)}]
    }
    return [expr {abs($px - $qx) + abs($edge - $py) + abs($edge - $qy)}]
  }

  # a macro's own pin, or a cell that stays in a halo, counts at the nearest
  # edge of the halo
  proc ::tsi_off_outside {macros x y} {
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
    }
    return [list $x $y]
  }

  # cells over a macro or its halo, with their candidate places
  set movers {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [$box getDX]
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1 row ry0 ry1 edge
      if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
      set places {}
      if {$x0 - $width > [$core xMin]} {
        lappend places [list [expr {$x0 - $width / 2}] $cy]
      }
      if {$x1 + $width < [$core xMax]} {
        lappend places [list [expr {$x1 + $width / 2}] $cy]
      }
      set band_y [expr {$row eq "south" ? $edge + $step : $edge - $step}]
      lappend places [list $cx $band_y]
      dict set movers [$inst getName] [list $inst $places [lindex $places end]]
      break
    }
  }

  # other pins of each mover's signal nets (the movers by name, to follow
  # their current choice)
  set neighbours {}
  dict for {name entry} $movers {
    set inst [lindex $entry 0]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$net getITermCount] + [$net getBTermCount] > 24} continue
      foreach other [$net getITerms] {
        set oinst [$other getInst]
        if {$oinst eq $inst} continue
        if {[dict exists $movers [$oinst getName]]} {
          lappend pins [list mover [$oinst getName]]
        } else {
          set obox [$other getBBox]
          lappend pins [concat fixed [::tsi_off_outside $macros \
            [expr {([$obox xMin] + [$obox xMax]) / 2}] [expr {([$obox yMin] + [$obox yMax]) / 2}]]]
        }
      }
      foreach bterm [$net getBTerms] {
        set bbox [$bterm getBBox]
        lappend pins [list fixed [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
      }
    }
    dict set neighbours $name $pins
  }

  # settle the choices
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    dict for {name entry} $movers {
      lassign $entry inst places choice
      set best {}
      set best_cost {}
      foreach place $places {
        lassign $place px py
        set cost 0
        foreach pin [dict get $neighbours $name] {
          if {[lindex $pin 0] eq "mover"} {
            lassign [lindex [dict get $movers [lindex $pin 1]] 2] qx qy
          } else {
            lassign $pin - qx qy
          }
          set cost [expr {$cost + [::tsi_off_distance $macros $px $py $qx $qy]}]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $place
          set best_cost $cost
        }
      }
      if {$best ne $choice} {
        incr changed
        dict set movers $name [list $inst $places $best]
      }
    }
    if {$changed == 0} break
  }

  # move them
  set counts [dict create channel 0 band 0]
  dict for {name entry} $movers {
    lassign $entry inst places choice
    lassign $choice px py
    set box [$inst getBBox]
    $inst setLocation [expr {$px - [$box getDX] / 2}] [expr {$py - [$box getDY] / 2}]
    dict incr counts [expr {$choice eq [lindex $places end] ? "band" : "channel"}]
  }
  puts "off the macros: [dict size $movers] cells, [dict get $counts channel] to a channel beside their macro, [dict get $counts band] to the band"
}
