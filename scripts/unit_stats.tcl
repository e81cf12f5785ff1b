# cells, flip-flops and half-perimeter wirelength of each top-level unit,
# and the densest cuts across the core
# UNIT_DB names a placed database. A net counts for the unit of its driver.
source [file join [file dirname [info script]] .. flow geometry.tcl]
read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc unit_of {name} {
  set first [lindex [split $name /] 0]
  if {[string match u_* $first] && [string first / $name] > 0} {
    regsub {^(u_(ig|sig|d|c|s))[0-9]+$} $first {\1*} first
    return $first
  }
  return top
}

proc value {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

set cells [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set unit [unit_of [$inst getName]]
  dict incr cells $unit
  if {[$master isSequential]} {
    dict incr flops $unit
  }
}

set wire [dict create]
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set x0 ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
  }
  if {$driver eq "" || $x0 eq ""} continue
  lappend spans [list [unit_of $driver] [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}] \
    [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}]]
  dict set wire [unit_of $driver] [expr {[value $wire [unit_of $driver]] + double($x1 - $x0 + $y1 - $y0) / $micron}]
}

puts [format "%-14s %8s %8s %12s" unit cells flops "hpwl mm"]
set total_cells 0
set total_flops 0
set total_wire 0.0
foreach unit [lsort [dict keys $cells]] {
  set c [dict get $cells $unit]
  set f [value $flops $unit]
  set w [expr {[value $wire $unit] / 1000.0}]
  puts [format "%-14s %8d %8d %12.1f" $unit $c $f $w]
  incr total_cells $c
  incr total_flops $f
  set total_wire [expr {$total_wire + $w}]
}
puts [format "%-14s %8d %8d %12.1f" total $total_cells $total_flops $total_wire]

# densest cuts
# A net crosses a vertical cut at x when its pins lie on both sides of x,
# and a horizontal cut likewise in y. Cuts are 25 um apart over the core.
# The tracks across a cut are those of its length outside the macros (met1
# to met4 are blocked over them), at the tracks per um after the layer
# adjustments of global route: horizontal tracks cross a vertical cut.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
  [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]]
set macro_boxes {}
foreach inst [tsi::srams $block] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

proc open_length {axis position core_box macro_boxes} {
  lassign $core_box cx0 cy0 cx1 cy1
  if {$axis eq "x"} {
    set length [expr {$cy1 - $cy0}]
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 < $position && $position < $x1} {
        set length [expr {$length - ($y1 - $y0)}]
      }
    }
  } else {
    set length [expr {$cx1 - $cx0}]
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < $position && $position < $y1} {
        set length [expr {$length - ($x1 - $x0)}]
      }
    }
  }
  return $length
}

foreach axis {x y} label {vertical horizontal} tracks_per_um [list $tsi::row_tracks $tsi::column_tracks] {
  set low [lindex $core_box [expr {$axis eq "x" ? 0 : 1}]]
  set high [lindex $core_box [expr {$axis eq "x" ? 2 : 3}]]
  set densest ""
  set densest_count 0
  set fullest ""
  set fullest_ratio 0.0
  for {set position [expr {$low + 25.0}]} {$position < $high} {set position [expr {$position + 25.0}]} {
    set count 0
    set units [dict create]
    foreach span $spans {
      lassign $span unit x0 y0 x1 y1
      if {($axis eq "x" && $x0 < $position && $position < $x1) || ($axis eq "y" && $y0 < $position && $position < $y1)} {
        incr count
        dict incr units $unit
      }
    }
    set tracks [expr {[open_length $axis $position $core_box $macro_boxes] * $tracks_per_um}]
    set entry [list $position $count $tracks $units]
    if {$count > $densest_count} {
      set densest_count $count
      set densest $entry
    }
    if {$tracks > 0 && $count / $tracks > $fullest_ratio} {
      set fullest_ratio [expr {$count / $tracks}]
      set fullest $entry
    }
  }
  if {$densest eq ""} {
    error "unit_stats: no net crosses a $label cut"
  }
  foreach {kind entry} [list "most nets" $densest "most nets per track" $fullest] {
    lassign $entry position count tracks units
    puts [format "%s cut with %s at %s %.1f um: %d nets, %.0f tracks (%.2f a track)" \
      $label $kind $axis $position $count $tracks [expr {$tracks > 0 ? $count / $tracks : 0}]]
    foreach unit [lsort [dict keys $units]] {
      puts [format "  %-14s %6d" $unit [dict get $units $unit]]
    }
  }
}
