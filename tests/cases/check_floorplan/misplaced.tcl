# The floorplan check must fail on this copy of a placed database for each
# fault alone. Every fault touches its own macro, pin or region, and the
# capture and port registers are first set beside their pins, so that each
# verdict fails for one reason. FAULT_INPUT names the placed database and
# FAULT_OUTPUT the copy. With FAULT_OUTLINE set, FAULT_INPUT is the
# floorplan instead, and the copy only gets a narrower core.
set root [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source [file join $root flow geometry.tcl]

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($tsi::halo * $micron)}]
set row_height [expr {round($tsi::row_height * $micron)}]

# core ratio
# The core's east edge is cut back by twenty sites, which leaves the
# utilization within its tolerance.
if {[info exists ::env(FAULT_OUTLINE)]} {
  set narrower [expr {20 * round($tsi::site_width * $micron)}]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $narrower}] [$core yMax]]
  puts [format "ratio fault: core %.2f um narrower" [expr {$narrower / double($micron)}]]
  write_db $::env(FAULT_OUTPUT)
  exit
}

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

# Rows are cut back to outside a box, in database units.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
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
}

# A moved macro takes its halo along. Rows are cut back and cells moved out
# of the new halo, so that only the fault's own verdicts fail.
proc clear_halo {inst} {
  set block [ord::get_db_block]
  lassign [halo_box $inst] x0 y0 x1 y1
  cut_rows $x0 $y0 $x1 $y1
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

# A macro turned on its own box keeps its halo.
proc turn_macro {inst orientation} {
  set box [$inst getBBox]
  set place [list [$box xMin] [$box yMin]]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation {*}$place
  $inst setPlacementStatus FIRM
}

# status
[macro d3] setPlacementStatus PLACED
puts "status fault: [[macro d3] getName] PLACED"

# place: 2 um west, off the derived place but beside the die edge
move_macro [macro d1] -2.0 0.0
puts "place fault: [[macro d1] getName] 2 um west"

# orientation: flipped about the x axis, which a stack allows, so the pin
# sides still hold
set turned [macro c2]
set orientation [tsi::flipped [$turned getOrient]]
turn_macro $turned $orientation
puts "orientation fault: [$turned getName] in $orientation"

# pin sides: a stack macro mirrored about the y axis puts csb1 on the die
# side, D2 among the data buffers and S1 among the macros of the west
# stack, and S3 mirrored the same way puts csb0 on the east leg's side
foreach slot {d2 s1} {
  set orientation [dict get {R0 MY MY R0 MX R180 R180 MX} [[macro $slot] getOrient]]
  turn_macro [macro $slot] $orientation
  puts "pin side fault: [[macro $slot] getName] in $orientation"
}
set orientation [dict get {R0 MY MY R0 MX R180 R180 MX} [[macro s3] getOrient]]
turn_macro [macro s3] $orientation
puts "pin side fault: [[macro s3] getName] in $orientation"


# gap height: C1 one row north narrows the east stack's gap 2
move_macro [macro c1] 0.0 $tsi::row_height
puts "gap fault: [[macro c1] getName] one row north"

# gap rows: the west stack's gap 2, between D1 and S1, cut to one row
# fewer than its capture row needs
set below [[[macro d1] getBBox] yMax]
set above [[[macro s1] getBBox] yMin]
set stack_box [[macro d2] getBBox]
set kept [expr {int(ceil($tsi::row_room / $tsi::row_height - 1e-9)) - 1}]
set rows [expr {($above - $below - 2 * $halo) / $row_height}]
cut_rows [$stack_box xMin] [expr {$below + $halo}] [$stack_box xMax] [expr {$below + $halo + ($rows - $kept) * $row_height}]
puts "gap rows fault: the west stack's gap 2 cut to $kept rows"

# strip height: S0 one row south
move_macro [macro s0] 0.0 [expr {-$tsi::row_height}]
puts "strip fault: [[macro s0] getName] one row south"

# strip rows: the top rows over S3 cut to one row fewer than a capture row
# needs
set strip_west [[[macro s3] getBBox] xMin]
set strip_east [[[macro s3] getBBox] xMax]
set strip_rows [expr {([$core yMax] - [[[macro s3] getBBox] yMax] - $halo) / $row_height}]
set kept [expr {int(ceil($tsi::row_room / $tsi::row_height - 1e-9)) - 1}]
cut_rows $strip_west [expr {[$core yMax] - ($strip_rows - $kept) * $row_height}] $strip_east [$core yMax]
puts "strip rows fault: the north strip cut to $kept rows"

# leg width: S3 moved east until the north-east leg is a site short
lassign [dict get [tsi::regions $block] legs ne] leg_x0 - leg_x1 -
set spare [expr {$leg_x1 - $leg_x0 - 2 * $tsi::halo - [tsi::leg_need $block]}]
set shift [expr {(floor($spare / $tsi::site_width) + 1) * $tsi::site_width}]
move_macro [macro s3] $shift 0.0
puts [format "leg fault: %s %.2f um east" [[macro s3] getName] $shift]

# pins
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
set die_x [expr {[$die xMax] / double($micron)}]
set die_y [expr {[$die yMax] / double($micron)}]
set regions [tsi::regions $block]

# Each pin moves clear of the others and beside rows, so that its port
# register can stand within reach.
set y [pin_y {ig0_ts[0]}]
place_pin -pin_name {ig0_ts[0]} -layer met3 -location [list $die_x $y] -pin_size {0.8 0.3} -force_to_die_boundary
puts [format "ingress fault: ig0_ts\[0\] on the east edge at %.2f um" $y]

lassign [lindex [dict get $regions gaps west] 2] - south - north
set y [expr {($south + $north) / 2.0}]
place_pin -pin_name ig3_valid -layer met3 -location [list 0 $y] -pin_size {0.8 0.3} -force_to_die_boundary
puts [format "ingress order fault: ig3_valid at %.2f um, in the gap between lanes 1 and 2" $y]

lassign [lane_span eg2_*] - lane2_high
set y [expr {$lane2_high + $tsi::lane_pin_pitch}]
place_pin -pin_name eg3_valid -layer met3 -location [list $die_x $y] -pin_size {0.8 0.3} -force_to_die_boundary
puts [format "egress fault: eg3_valid at %.2f um, above lane 2 in its gap" $y]

set y [expr {[pin_y {eg1_data[0]}] + $tsi::lane_pin_pitch / 2.0}]
place_pin -pin_name eg2_valid -layer met3 -location [list $die_x $y] -pin_size {0.8 0.3} -force_to_die_boundary
puts [format "egress order fault: eg2_valid at %.2f um, among lane 1's pins" $y]

# The south groups trade one pin each.
set management_x [pin_x mrst_n]
set clock_x [pin_x scan_en]
place_pin -pin_name scan_en -layer met2 -location [list [expr {$management_x + 0.69}] 0] -pin_size {0.3 0.8} -force_to_die_boundary
place_pin -pin_name mrst_n -layer met2 -location [list [expr {$clock_x + 0.69}] 0] -pin_size {0.3 0.8} -force_to_die_boundary
puts "south pin fault: scan_en and mrst_n swapped"

# clock pin 40 um west of S0's middle
set clock_pin_x [pin_x clk]
place_pin -pin_name clk -layer met2 -location [list [expr {$clock_pin_x - 40.02}] 0] -pin_size {0.3 0.8} -force_to_die_boundary
puts "clock pin fault: clk 40 um west of its place"

# ECO reserve: a new port on the north edge in the north-east leg
lassign [dict get $regions legs ne] x0 - x1 -
set probe [odb::dbBTerm_create [odb::dbNet_create $block north_probe] north_probe]
$probe setIoType INPUT
place_pin -pin_name north_probe -layer met2 -location [list [expr {($x0 + $x1) / 2.0}] $die_y] -pin_size {0.3 0.8} -force_to_die_boundary
puts "reserve fault: north_probe on the north edge"

# routing layers: a new port on met5 on the west edge, beside D1
set y [expr {([[[macro d1] getBBox] yMin] + [[[macro d1] getBBox] yMax]) / 2.0 / $micron}]
set probe [odb::dbBTerm_create [odb::dbNet_create $block met5_probe] met5_probe]
$probe setIoType INPUT
place_pin -pin_name met5_probe -layer met5 -location [list 0 $y] -pin_size {1.6 1.6} -force_to_die_boundary
puts "layer fault: met5_probe on met5"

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

# capture registers beside their pins, then one of S0's port 0 registers
# 200 um north into the core
# The dout pins lie on the macros' south and north edges.
set captures 0
set far ""
set centre [macro s0]
foreach macro [tsi::srams $block] {
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![regexp {^dout([01])\[} [[$pin getMTerm] getName] -> port] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $halo - 2 * $micron : [$box yMax] + $halo + 2 * $micron}]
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
      incr captures
      if {$far eq "" && $macro eq $centre && $port == 0} {
        set far $flop
      }
    }
  }
}
set box [$far getBBox]
$far setLocation [$box xMin] [expr {[$box yMin] + 200 * $micron}]
puts "capture fault: $captures beside their pins, [$far getName] 200 um north"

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

# halos: a row and a buffer in C0's west halo
lassign [halo_box [macro c0]] x0 y0 x1 y1
set middle [expr {($y0 + $y1) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $middle && [$box yMax] > $middle} {
    set spacing [$row getSpacing]
    set x [expr {[$box xMin] + (($x0 - [$box xMin]) / $spacing + 1) * $spacing}]
    odb::dbRow_create $block halo_probe [$row getSite] $x [$box yMin] [$row getOrient] [$row getDirection] 10 $spacing
    break
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1] halo_probe]
place_centre $buffer [expr {$x0 + 5 * $micron}] [expr {$middle + 50 * $micron}]
$buffer setPlacementStatus PLACED
puts "halo fault: a row and a buffer in the west halo of [[macro c0] getName]"

# core region filled to 65%
# The core holds too little logic to pass its limit, so unconnected buffers
# are added at random points in it, clear of its edges.
lassign [dict get [tsi::regions $block] core] x0 y0 x1 y1
set x0 [expr {round(($x0 + $tsi::halo) * $micron)}]
set y0 [expr {round(($y0 + $tsi::halo) * $micron)}]
set x1 [expr {round(($x1 - $tsi::halo) * $micron)}]
set y1 [expr {round(($y1 - $tsi::halo) * $micron)}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$width > 0 && $height > 0} {
    set row_area [expr {$row_area + double($width) * $height}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
}
set filler [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set added 0
expr {srand(7)}
while {$cell_area < 0.65 * $row_area} {
  set inst [odb::dbInst_create $block $filler core_fill_[incr added]]
  set x [expr {$x0 + 10 * $micron + rand() * ($x1 - $x0 - 20 * $micron)}]
  set y [expr {$y0 + 10 * $micron + rand() * ($y1 - $y0 - 20 * $micron)}]
  place_centre $inst $x $y
  $inst setPlacementStatus PLACED
  set cell_area [expr {$cell_area + double([$filler getWidth]) * [$filler getHeight]}]
}
puts [format "core fault: %d buffers added, %.1f%% of the core region's rows" $added [expr {100.0 * $cell_area / $row_area}]]

write_db $::env(FAULT_OUTPUT)
