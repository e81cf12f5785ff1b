source [file join $::env(TSI_FLOW) geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  # The flow clones every clock inverter ahead of the tree builder, which
  # breaks the trunk up, unless the inverter is marked dont_touch. The later
  # global_connect passes over dont_touch cells, so the supplies are tied here.
  foreach iterm [$buffer getITerms] {
    switch [[$iterm getMTerm] getName] {
      VPWR - VPB { $iterm connect [$block findNet VDD] }
      VGND - VNB { $iterm connect [$block findNet VSS] }
    }
  }
  if {[string match *inv* [$master getName]]} {
    $buffer setDoNotTouch 1
  }
  return $net
}

# A point inside a macro or its halo moves to the nearest side of it.
proc clear_of_macros {x y} {
  global macro_boxes
  set margin 4000
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
      [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
      [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# macro columns
set halo [expr {round($tsi::halo * $dbu)}]
set ::macro_boxes {}
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  dict set columns [$box xMin] [$box xMax]
}
set columns [lsort -integer -stride 2 -index 0 $columns]
if {[llength $columns] != 6} {
  error "expected three macro columns, found [expr {[llength $columns] / 2}]"
}
set ::west_boundary [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set ::east_boundary [expr {([lindex $columns 3] + [lindex $columns 4]) / 2}]
puts "column boundaries at [expr {$::west_boundary / $dbu}] and [expr {$::east_boundary / $dbu}] um"

proc region {x} {
  global west_boundary east_boundary
  if {$x < $west_boundary} {
    return west
  } elseif {$x > $east_boundary} {
    return east
  }
  return centre
}

# clock gates beside their registers
# Each gate moves to the centroid of the registers it clocks and is sized up
# to drive them. A gate whose registers spread wider than it can drive within
# the slew limit gets a buffer beside it for them.
set gate_span 200
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
set buffered 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  $inst swapMaster $gate_master
  lassign [clear_of_macros {*}[centroid $loads]] x y
  $inst setLocation [expr {round($x - [$gate_master getWidth] / 2)}] [expr {round($y - [$gate_master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  incr gates
  set box [$gated_net getTermBBox]
  if {[$box dx] + [$box dy] <= $gate_span * $dbu} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set net [clock_buffer gate_$gates clkbuf_16 $gated_net $x [expr {$y + [$gate_master getHeight]}]]
  foreach iterm $loads {
    $iterm connect $net
  }
  incr buffered
}
puts "clock gates moved to their registers: $gates, with a buffer: $buffered"

# buffers at the clock pins
# The pins sit on the south edge, a millimetre from the root. Driven from the
# port alone, that wire gave the root a 0.96 ns slew. The clk pin gets an
# inverter, the first of the trunk.
set inset [expr {20 * $dbu}]
foreach {port master} {clk clkinv_16 mclk clkbuf_16} {
  set port_net [$block findNet $port]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set net [clock_buffer pin_$port $master $port_net $pin_x $pin_y]
  dict set pin_nets $port $net
  dict set pin_loads $port $loads
}
# The tree builder moves the driver of each net it is given to the centre of
# that net's sinks, so mclk gets a tap apart from its pin buffer.
set management_net [clock_buffer tap_mclk clkbuf_16 [dict get $pin_nets mclk] {*}[centroid [dict get $pin_loads mclk]]]
foreach iterm [dict get $pin_loads mclk] {
  $iterm connect $management_net
}
set sinks [dict get $pin_loads clk]
set pin_net [dict get $pin_nets clk]

# root at the die centre
set die [$block getDieArea]
lassign [clear_of_macros [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]] root_x root_y
set root_net [clock_buffer root clkinv_16 $pin_net $root_x $root_y]
puts "root at [expr {$root_x / $dbu}] [expr {$root_y / $dbu}] um"

# taps of the trunk
# The registers of each column are split into a south and a north half at the
# root, and a half of more than 1,500 registers again at its median x, to keep
# the tree built below each tap small. Gates get one tap in each column.
set groups [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend groups "[region $x] gates" $iterm
  } else {
    dict lappend groups "[region $x] [expr {$y < $root_y ? "south" : "north"}]" $iterm
  }
}
foreach group [dict keys $groups] {
  set loads [dict get $groups $group]
  if {[lindex $group 1] eq "gates" || [llength $loads] <= 1500} {
    continue
  }
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set middle [expr {[llength $ordered] / 2}]
  dict set groups "$group west" [lmap entry [lrange $ordered 0 [expr {$middle - 1}]] {lindex $entry 0}]
  dict set groups "$group east" [lmap entry [lrange $ordered $middle end] {lindex $entry 0}]
  dict unset groups $group
}

proc tap {name master input_net loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [clear_of_macros {*}[centroid $loads]] x y
  set net [clock_buffer tap_$name $master $input_net $x $y]
  foreach iterm $loads {
    $iterm connect $net
  }
  puts [format "tap %s: %d sinks at %.1f %.1f um" $name [llength $loads] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  return [$net getName]
}

# The trunk is built of inverters, which are about twice as fast as buffers
# on these wires: pin, root, column and tap. Most gates lie in the centre, and
# their tap is a buffer on the root, one stage ahead of the register taps to
# make up for the gate below it.
set tap_nets {}
foreach side {west centre east} {
  set halves [lsort [lmap group [dict keys $groups "$side *"] {
    if {[lindex $group 1] eq "gates"} continue
    set group
  }]]
  set sum_x 0
  foreach half $halves {
    set sum_x [expr {$sum_x + [lindex [centroid [dict get $groups $half]] 0]}]
  }
  lassign [clear_of_macros [expr {$sum_x / [llength $halves]}] $root_y] column_x column_y
  set column_net [clock_buffer column_$side clkinv_16 $root_net $column_x $column_y]
  puts [format "column %s at %.1f %.1f um" $side [expr {$column_x / $dbu}] [expr {$column_y / $dbu}]]

  if {[dict exists $groups "$side gates"]} {
    set loads [dict get $groups "$side gates"]
    if {$side eq "centre"} {
      lappend tap_nets [tap ${side}_gates clkbuf_16 $root_net $loads]
    } else {
      lappend tap_nets [tap ${side}_gates clkinv_16 $column_net $loads]
    }
  }
  foreach half $halves {
    lappend tap_nets [tap [join $half _] clkinv_16 $column_net [dict get $groups $half]]
  }
}

# trees below the taps, and the management clock's own
lappend tap_nets [$management_net getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tap_nets]]
