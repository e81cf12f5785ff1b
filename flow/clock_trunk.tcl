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

# entries are lists of an object and its x and y
proc centre_of {entries} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set count [llength $entries]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc located {iterms} {
  lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }
}

# Splits a group along its longer side until no part weighs more than limit
# or has a half-perimeter over span. An entry weighs 1 unless a fourth field
# says otherwise. The cut falls in the widest gap of the middle half of the
# weight, so that groups follow the channels between macros.
proc split_group {entries limit span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set weight 0
  foreach entry $entries {
    incr weight [expr {[llength $entry] > 3 ? [lindex $entry 3] : 1}]
  }
  set count [llength $entries]
  if {$count < 2 || ($weight <= $limit && $dx + $dy <= $span)} {
    return [list $entries]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set cut 0
  set widest -1
  set sum 0
  for {set index 1} {$index < $count} {incr index} {
    set entry [lindex $sorted $index-1]
    incr sum [expr {[llength $entry] > 3 ? [lindex $entry 3] : 1}]
    if {4 * $sum < $weight || 4 * $sum > 3 * $weight} {
      continue
    }
    set gap [expr {[lindex $sorted $index $axis] - [lindex $entry $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$cut == 0} {
    set cut [expr {$count / 2}]
  }
  return [concat [split_group [lrange $sorted 0 $cut-1] $limit $span] \
    [split_group [lrange $sorted $cut end] $limit $span]]
}

# Splits a group into exactly the given number of parts, a power of two.
proc split_into {entries parts} {
  if {$parts <= 1 || [llength $entries] < 2} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $entries]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_into [lrange $sorted 0 $cut-1] [expr {$parts / 2}]] \
    [split_into [lrange $sorted $cut end] [expr {$parts / 2}]]]
}

# macro boxes and regions
# The root stands at the centre of the core region, between the stacks and
# between S0 and S1. The die is cut into three regions of equal width (the
# west stack with its gaps, the core with the legs and strips, the east
# stack with its gaps), each fed by a trunk inverter at its registers'
# centroid on the core region's centre line, and branches reach up and down
# from there, into the gaps along the stacks.
set halo [expr {round($tsi::halo * $dbu)}]
set ::macro_boxes {}
foreach inst [tsi::srams $block] {
  set box [$inst getBBox]
  lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set third [expr {([$core xMax] - [$core xMin]) / 3}]
set ::west_boundary [expr {[$core xMin] + $third}]
set ::east_boundary [expr {[$core xMax] - $third}]
lassign [tsi::core_span $block] core_y0 core_y1
set centre_line [expr {round(($core_y0 + $core_y1) / 2.0 * $dbu)}]
puts "region boundaries at [expr {$::west_boundary / $dbu}] and [expr {$::east_boundary / $dbu}] um, core region centre line at [expr {$centre_line / $dbu}] um"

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
# Each gate moves to the centroid of the registers it clocks and drives them
# through leaf buffers of up to 24 registers within 300 um. The sdlclkp_4
# alone reaches 150 ps of clock slew at the typical corner with about 45 fF,
# which few of its 16-register words stay under. A gate whose registers need
# more than one leaf drives a buffer beside it, which drives the leaves.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
set gate_leaves 0
set ::wide_gates {}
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
  set entries [located $loads]
  lassign [clear_of_macros {*}[centre_of $entries]] x y
  $inst setLocation [expr {round($x - [$gate_master getWidth] / 2)}] [expr {round($y - [$gate_master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  incr gates
  foreach iterm $loads {
    $iterm disconnect
  }
  set leaves [split_group $entries 24 [expr {300 * $dbu}]]
  if {[llength $leaves] > 1} {
    set gated_net [clock_buffer gate_$gates clkbuf_16 $gated_net $x [expr {$y + [$gate_master getHeight]}]]
    lappend ::wide_gates [$inst findITerm CLK]
  }
  foreach leaf $leaves {
    incr gate_leaves
    lassign [clear_of_macros {*}[centre_of $leaf]] leaf_x leaf_y
    set net [clock_buffer gate_leaf_$gate_leaves clkbuf_16 $gated_net $leaf_x $leaf_y]
    foreach entry $leaf {
      [lindex $entry 0] connect $net
    }
  }
}
puts "clock gates moved to their registers: $gates, [llength $::wide_gates] of them with a buffer, $gate_leaves leaf buffers"

# buffers at the clock pins
# The pins sit on the south edge in the south legs, about a millimetre from the root. Driven from the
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
# that net's sinks, so mclk gets a tap apart from its pin buffer. Its leaves
# are placed here as for clk, since the tree builder's own leaves of up to 15
# registers spread over 800 um of wire (0.28 ns of slew at the typical corner).
set management_entries [located [dict get $pin_loads mclk]]
set management_net [clock_buffer tap_mclk clkbuf_16 [dict get $pin_nets mclk] {*}[centre_of $management_entries]]
set management_leaves 0
foreach leaf [split_group $management_entries 24 [expr {200 * $dbu}]] {
  incr management_leaves
  lassign [clear_of_macros {*}[centre_of $leaf]] leaf_x leaf_y
  set net [clock_buffer leaf_mclk_$management_leaves clkbuf_16 $management_net $leaf_x $leaf_y]
  foreach entry $leaf {
    [lindex $entry 0] connect $net
  }
}
puts "mclk leaves: $management_leaves"
set sinks [dict get $pin_loads clk]
set pin_net [dict get $pin_nets clk]

# root at the centre of the core region
set die [$block getDieArea]
lassign [clear_of_macros [expr {([$die xMin] + [$die xMax]) / 2}] $centre_line] root_x root_y
puts "root at [expr {$root_x / $dbu}] [expr {$root_y / $dbu}] um"

# taps and leaves
# Registers are grouped by region and by side of the core region's centre line, each side cut into
# parts of up to 1,000 registers within 1,500 um, and each part into taps of
# up to 160 registers within 400 um. Every tap drives leaves of up to 20
# registers within 120 um, which keeps the clock slew at the registers under
# 150 ps at the typical corner. The leaves are placed here because the tree
# builder put a root buffer beside every tap and one or two levels of
# clkbuf_16 below it, 0.6 to 1.1 ns at the slow corner.
# A gate weighs as much as eight registers when the parts are cut.
set groups [dict create]
foreach entry [located $sinks] {
  lassign $entry iterm x y
  if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
    lappend entry 8
  }
  dict lappend groups [list [region $x] [expr {$y < $root_y ? "south" : "north"}]] $entry
}

# The trunk is built of inverters: pin, root, region, part, branch and tap.
# An inverter drives one direction only where the wire is long, so the root
# is one inverter for each region and the region one for each part, side by
# side. The region inverters are clkinv_8, so that the root drives up to ten
# of them. Gate taps are buffers on the part, one stage ahead of the register
# taps to make up for the gate below them. A gate with a buffer of its own is
# one stage later again, so its taps are buffers on the root, at the region.
set tap_count 0
set leaf_count 0
set ::balanced {}
foreach side {west centre east} {
  set root_net [clock_buffer root_$side clkinv_16 $pin_net $root_x $root_y]
  set trunk_x [lindex [centre_of [concat {*}[dict values [dict filter $groups key "$side *"]]]] 0]
  lassign [clear_of_macros $trunk_x $root_y] trunk_x trunk_y
  set wide {}
  foreach entry [concat {*}[dict values [dict filter $groups key "$side *"]]] {
    if {[lsearch -exact $::wide_gates [lindex $entry 0]] >= 0} {
      lappend wide [lrange $entry 0 2]
    }
  }
  if {[llength $wide] > 0} {
    foreach group [split_group $wide 8 [expr {800 * $dbu}]] {
      incr tap_count
      set net [clock_buffer tap_$tap_count clkbuf_16 $root_net $trunk_x $trunk_y]
      foreach entry $group {
        [lindex $entry 0] connect $net
      }
      lappend ::balanced clkbuf_tap_$tap_count
      puts [format "tap %d: %d gates with a buffer, from the %s region" $tap_count [llength $group] $side]
    }
  }
  foreach half {south north} {
    if {![dict exists $groups [list $side $half]]} {
      continue
    }
    set part_index 0
    foreach part [split_group [dict get $groups [list $side $half]] 1000 [expr {1500 * $dbu}]] {
      incr part_index
      set name ${side}_${half}_$part_index
      set registers {}
      set gates {}
      foreach entry $part {
        set iterm [lindex $entry 0]
        if {[lsearch -exact $::wide_gates $iterm] >= 0} {
          continue
        } elseif {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
          lappend gates $entry
        } else {
          lappend registers $entry
        }
      }
      set register_taps {}
      if {[llength $registers] > 0} {
        foreach group [split_group $registers 160 [expr {400 * $dbu}]] {
          lappend register_taps [list $group {*}[clear_of_macros {*}[centre_of $group]]]
        }
      }
      set gate_taps {}
      if {[llength $gates] > 0} {
        foreach group [split_group $gates 128 [expr {400 * $dbu}]] {
          lappend gate_taps [list $group {*}[clear_of_macros {*}[centre_of $group]]]
        }
      }
      if {[llength $register_taps] + [llength $gate_taps] == 0} {
        continue
      }
      set trunk_net [clock_buffer trunk_$name clkinv_8 $root_net $trunk_x $trunk_y]
      lassign [clear_of_macros {*}[centre_of [concat $register_taps $gate_taps]]] part_x part_y
      set part_net [clock_buffer part_$name clkinv_16 $trunk_net $part_x $part_y]

      foreach member $gate_taps {
        lassign $member group tap_x tap_y
        incr tap_count
        set net [clock_buffer tap_$tap_count clkbuf_16 $part_net $tap_x $tap_y]
        foreach entry $group {
          [lindex $entry 0] connect $net
        }
        lappend ::balanced clkbuf_tap_$tap_count
      }

      set branches 1
      while {$branches < 4 && $branches * 4 < [llength $register_taps]} {
        set branches [expr {$branches * 2}]
      }
      puts [format "part %s at %.1f %.1f um: %d registers, %d gates, %d branches, %d register taps, %d gate taps" \
        $name [expr {$part_x / $dbu}] [expr {$part_y / $dbu}] [llength $registers] [llength $gates] \
        $branches [llength $register_taps] [llength $gate_taps]]
      if {[llength $register_taps] == 0} {
        continue
      }
      set branch_index 0
      foreach branch [split_into $register_taps $branches] {
        incr branch_index
        lassign [clear_of_macros {*}[centre_of $branch]] branch_x branch_y
        set branch_net [clock_buffer branch_${name}_$branch_index clkinv_16 $part_net $branch_x $branch_y]
        foreach member $branch {
          lassign $member group tap_x tap_y
          incr tap_count
          set tap_net [clock_buffer tap_$tap_count clkinv_16 $branch_net $tap_x $tap_y]
          foreach leaf [split_group $group 20 [expr {120 * $dbu}]] {
            incr leaf_count
            lassign [clear_of_macros {*}[centre_of $leaf]] leaf_x leaf_y
            set net [clock_buffer leaf_$leaf_count clkbuf_16 $tap_net $leaf_x $leaf_y]
            foreach entry $leaf {
              [lindex $entry 0] connect $net
            }
          }
          lappend ::balanced clkbuf_tap_$tap_count
        }
      }
    }
  }
}
puts "clock taps: $tap_count, register leaves: $leaf_count"

# balance of the taps
# Taps near their region inverter are reached early. Each tap whose registers are
# clocked on average earlier than the latest tap's average is slowed in steps
# of about 0.125 ns at the slow corner, timed at placement parasitics: a
# clkbuf_16 ahead of it for two steps, and a register tap taken down to
# clkinv_8 for one. A delay cell of larger input would slow the stage above.
proc tap_arrival {tap} {
  set sum 0.0
  set count 0
  set inst [[ord::get_db_block] findInst $tap]
  set output [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]
  set nets [list [[$inst findITerm $output] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *__clkbuf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match *__sdlclkp_* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        set sum [expr {$sum + [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}
# The clocks are propagated ahead of the parasitics, or the arrivals stay ideal.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [dict create]
foreach tap $::balanced {
  dict set arrivals $tap [tap_arrival $tap]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set delayed 0
set halved 0
dict for {tap arrival} $arrivals {
  set steps [expr {round(($latest - $arrival) / 0.125)}]
  set inst [$block findInst $tap]
  if {$steps % 2 == 1 && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkinv_16"} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
    $inst setDoNotTouch 1
    incr halved
  }
  if {$steps < 2} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  lassign [$inst getLocation] x y
  for {set index 1} {$index <= $steps / 2} {incr index} {
    set net [clock_buffer delay_${index}_[string range $tap 7 end] clkbuf_16 $net $x [expr {$y - $index * 2720}]]
    incr delayed
  }
  $input connect $net
  $inst setDoNotTouch $touch
}
unset_propagated_clock [all_clocks]
puts [format "taps from %.3f to %.3f ns balanced with %d buffers, %d taps taken down to clkinv_8" \
  $earliest $latest $delayed $halved]

# the management clock's own tree
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [$management_net getName]]]
