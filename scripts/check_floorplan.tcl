# inputs, as 'make check-floorplan' sets them
#   CHECK_FLOORPLAN  floorplan database, after scan replacement
#   CHECK_PLACED     database after global placement, chains stitched
#   CHECK_NETLIST    hierarchical netlist from synthesis
#   CHECK_SETTINGS   flow settings (config.mk)
#   CHECK_SDC        constraints of the placed database
#   CHECK_LIBS       Liberty files
#   CHECK_LEGAL      1 when CHECK_PLACED is legalized (detailed placement)
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow geometry.tcl]
source [file join $root flow synchronizers.tcl]

set utilization_tolerance 1.5
set top_tolerance 0.3
set passed 0
set failed 0

# A failing verdict whose key stands in CHECK_PENDING (signoff/pending, where
# a listed miss has its figure) is printed as a known miss and not counted.
set listed {}
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
  set pending [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending] \n] {
    lappend listed [lindex $line 0]
  }
  close $pending
}
set known 0

proc verdict {name ok detail {key ""}} {
  global passed failed known listed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } elseif {$key ne "" && $key in $listed} {
    incr known
    puts "KNOWN MISS $name: $detail (signoff/pending, $key)"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  global micron
  return [expr {$value / double($micron)}]
}

# settings
set settings {}
if {![info exists ::env(CHECK_SETTINGS)] || ![file readable $::env(CHECK_SETTINGS)]} {
  puts "FAIL inputs: no readable CHECK_SETTINGS"
  exit 1
}
set channel [open $::env(CHECK_SETTINGS) r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
foreach {key wanted} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 MACRO_PLACE_HALO "10 10"} {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  verdict "settings $key" [expr {$value eq $wanted}] "$value, wanted $wanted"
}

# inputs
foreach name {CHECK_FLOORPLAN CHECK_PLACED CHECK_NETLIST CHECK_SETTINGS CHECK_SDC CHECK_LIBS} {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
foreach path [list $::env(CHECK_FLOORPLAN) $::env(CHECK_PLACED) $::env(CHECK_NETLIST) $::env(CHECK_SETTINGS) $::env(CHECK_SDC) {*}$::env(CHECK_LIBS)] {
  if {![file readable $path]} {
    puts "FAIL inputs: cannot read $path"
    exit 1
  }
}

# utilization at the floorplan
# Standard cells after scan replacement, without taps, over the core less
# every SRAM with its halo. It reads another database, so a child session
# of this script measures it.
if {[info exists ::env(CHECK_PART)]} {
  read_db $::env(CHECK_FLOORPLAN)
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cell_area 0.0
  set keepout 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set keepout [expr {$keepout + ([microns [$master getWidth]] + 2 * $tsi::halo) * ([microns [$master getHeight]] + 2 * $tsi::halo)}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout}]
  set utilization [expr {100.0 * $cell_area / $free}]
  set target [expr {100.0 * $tsi::target_utilization}]
  verdict utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
    [format "%.1f%% of the free core area, target %.0f%% +- %.1f" $utilization $target $utilization_tolerance]
  exit 0
}
set ::env(CHECK_PART) utilization
catch {exec openroad -no_splash -no_init -exit [info script] 2>@1} output
unset ::env(CHECK_PART)
set measured 0
foreach line [split $output \n] {
  if {[regexp {^(PASS|FAIL) (utilization.*)$} $line -> word rest]} {
    verdict [lindex [split $rest :] 0] [expr {$word eq "PASS"}] [string trim [join [lrange [split $rest :] 1 end] :]]
    set measured 1
  }
}
if {!$measured} {
  verdict utilization 0 "the floorplan session gave no figure: [lindex [split [string trim $output] \n] end]"
}

# placed design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_PLACED)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros: count, slot, orientation, status
set boxes {}
set slots {}
set srams [tsi::srams $block]
verdict "macro count" [expr {[llength $srams] == 10}] "[llength $srams] of $tsi::sram"
foreach inst $srams {
  set box [$inst getBBox]
  lassign [tsi::slot [$inst getName]] column position
  dict set slots $column $position [list [microns [$box xMin]] [microns [$box yMin]]]
  lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
  set wanted [expr {$position % 2 ? "MX" : "R0"}]
  verdict "orientation [$inst getName]" [expr {[$inst getOrient] eq $wanted}] "[$inst getOrient] at stack position $position, wanted $wanted"
  verdict "status [$inst getName]" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  set top [expr {fmod([microns [$box yMax]] - $tsi::top_offset, $tsi::top_grid)}]
  set top [expr {min($top, $tsi::top_grid - $top)}]
  verdict "top edge [$inst getName]" [expr {$top <= $top_tolerance}] \
    [format "%.2f um from %.1f um above a multiple of %.1f um" $top $tsi::top_offset $tsi::top_grid]
}

# columns west to east and stacks south to north
set order_ok 1
foreach column {0 1 2} {
  set positions [lsort -integer [dict keys [dict get $slots $column]]]
  foreach position $positions {
    lassign [dict get $slots $column $position] x y
    if {[info exists last_y] && $y <= $last_y} { set order_ok 0 }
    set last_y $y
    if {$column > 0} {
      foreach {other_position place} [dict get $slots [expr {$column - 1}]] {
        if {[lindex $place 0] >= $x} { set order_ok 0 }
      }
    }
  }
  unset -nocomplain last_y
}
verdict "macro columns" [expr {$order_ok && [dict keys [dict get $slots 1]] ne "" && [lsort [dict keys [dict get $slots 1]]] eq {2 3}}] \
  "data west, signaling north in the centre, connection east, each stack south to north"

# channel widths
# Each channel is held to its derived width, which it may exceed by one
# snapping step. That is 6.9 um below a stack position, since the SRAM top
# edge snaps up to its grid, a row at the north edge, where the core height
# snaps up to whole rows, and a site between columns.
set scale [tsi::scale $block]
set row_widths [tsi::channel_widths $tsi::row_demand $tsi::row_tracks $scale]
set column_widths [tsi::channel_widths $tsi::column_demand $tsi::column_tracks $scale]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set grid {}
foreach box $boxes {
  dict set grid {*}[tsi::slot [lindex $box 4]] $box
}
proc short_name {name} {
  return [lindex [split $name /] 0]
}
set measured {}
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1 name
  lassign [tsi::slot $name] column position
  set gaps [list west [expr {$ax0 - [lindex $core_box 0]}] east [expr {[lindex $core_box 2] - $ax1}] \
                 south [expr {$ay0 - [lindex $core_box 1]}] north [expr {[lindex $core_box 3] - $ay1}]]
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$b eq $a} continue
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    if {$overlap_y > 0 && $bx0 >= $ax1} { dict set gaps east [expr {min([dict get $gaps east], $bx0 - $ax1)}] }
    if {$overlap_y > 0 && $bx1 <= $ax0} { dict set gaps west [expr {min([dict get $gaps west], $ax0 - $bx1)}] }
    if {$overlap_x > 0 && $by0 >= $ay1} { dict set gaps north [expr {min([dict get $gaps north], $by0 - $ay1)}] }
    if {$overlap_x > 0 && $by1 <= $ay0} { dict set gaps south [expr {min([dict get $gaps south], $ay0 - $by1)}] }
  }

  # each side faces a neighbour in its column or row, or the core edge
  foreach {side kind index neighbour_column neighbour_position} [list \
      south row $position $column [expr {$position - 1}] \
      north row [expr {$position + 1}] $column [expr {$position + 1}] \
      west column $column [expr {$column - 1}] $position \
      east column [expr {$column + 1}] [expr {$column + 1}] $position] {
    set outside [expr {$neighbour_column < 0 || $neighbour_column > 2 || $neighbour_position < 0 || $neighbour_position > 3}]
    if {$outside} {
      set other core
    } elseif {[dict exists $grid $neighbour_column $neighbour_position]} {
      set other [short_name [lindex [dict get $grid $neighbour_column $neighbour_position] 4]]
    } else {
      continue
    }
    set pair [expr {$side in {south west} ? [list $other [short_name $name]] : [list [short_name $name] $other]}]
    dict set measured "$kind [join $pair { to }]" [list $kind $index [dict get $gaps $side]]
  }
}
set snap_tolerance 0.01
foreach channel [lsort -dictionary [dict keys $measured]] {
  lassign [dict get $measured $channel] kind index width
  if {$kind eq "column"} {
    set derived [lindex $column_widths $index]
    set step $tsi::site_width
  } else {
    set derived [lindex $row_widths $index]
    set step [expr {$index == 4 ? $tsi::row_height : $tsi::top_grid}]
  }
  set ok [expr {$width >= $derived - $snap_tolerance && $width <= $derived + $step + $snap_tolerance}]
  verdict "channel [lrange $channel 1 end]" $ok [format "%.2f um, derived %.2f up to %.2f" $width $derived [expr {$derived + $step}]]
}
verdict "channels measured" [expr {[dict size $measured] == 24}] "[dict size $measured] of 24, 12 between rows and 12 between columns"

# halos: no row and no standard cell inside an SRAM's 10 um halo
# Global placement is not legal yet, so there only a cell's centre counts.
# With CHECK_LEGAL set, a legalized database is held to whole cells.
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
proc in_halo {x0 y0 x1 y1} {
  global boxes
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1 name
    if {$x1 > $bx0 - $tsi::halo + 0.001 && $x0 < $bx1 + $tsi::halo - 0.001 && $y1 > $by0 - $tsi::halo + 0.001 && $y0 < $by1 + $tsi::halo - 0.001} {
      return $name
    }
  }
  return ""
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_halo [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] ne ""} {
    incr rows_inside
  }
}
verdict "halo rows" [expr {!$rows_inside}] "$rows_inside rows reach into a ${tsi::halo} um halo"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {!$legal} {
    set x0 [set x1 [expr {($x0 + $x1) / 2}]]
    set y0 [set y1 [expr {($y0 + $y1) / 2}]]
  }
  set macro [in_halo $x0 $y0 $x1 $y1]
  if {$macro ne ""} {
    incr intruders
    if {$intruders <= 5} { puts "  [$inst getName] lies in the halo of $macro" }
  }
}
verdict halos [expr {!$intruders}] "$intruders cells [expr {$legal ? {} : {with their centre }}]inside a ${tsi::halo} um halo"

# centre slots
# The two logic slots of the centre column run between its edges, from the
# core bottom up to the halo of S0, and part at the middle of the channel
# between stack positions 0 and 1. Row area under a partial blockage counts
# at its allowed density.
set density_limit 60.0
lassign [dict get $grid 1 2] slot_x0 signaling_y0 slot_x1
set lower [lindex [dict get $grid 0 0] 3]
set upper [lindex [dict get $grid 0 1] 1]
set slot_edges [list [lindex $core_box 1] [expr {($lower + $upper) / 2}] [expr {$signaling_y0 - $tsi::halo}]]
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}
proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]
set blockage_boxes [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$blockage getMaxDensity]
}]
foreach slot {0 1} {
  set region [list $slot_x0 [lindex $slot_edges $slot] $slot_x1 [lindex $slot_edges $slot+1]]
  set row_area 0.0
  foreach row $row_boxes {
    set inside [overlap $row $region]
    set row_area [expr {$row_area + [area $inside]}]
    foreach blockage $blockage_boxes {
      set blocked [area [overlap $blockage $inside]]
      set row_area [expr {$row_area - $blocked * (100.0 - [lindex $blockage 4]) / 100.0}]
    }
  }
  set cell_area 0.0
  lassign $region x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
  verdict "centre slot $slot density" [expr {$row_area > 0 && $density <= $density_limit}] \
    [format "%.1f%% (%.0f of %.0f um2 of rows), limit %.0f%%" $density $cell_area $row_area $density_limit] centre_density
}

# capture registers beside their dout pins
# A dout pin may drive 27.56 fF (Liberty view of the SRAM). Less the 1.70 fF
# of a sedfxtp_1 D pin, 25.86 fF is left for the wire, or 150 um at the
# 0.172 fF/um of met1 in the platform's setRC.tcl (met2 has 0.136 fF/um).
# The distance runs from the pin to the flop's centre in x and y, so a route
# with detours has less room than it shows.
set capture_limit 150.0
proc buffer_output {inst} {
  if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return ""
}
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set captures 0
set far 0
set worst 0.0
set worst_name ""
foreach macro $srams {
  foreach pin [$macro getITerms] {
    if {![regexp {^dout[01]\[} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set flops {}
    foreach load [[$pin getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal]} continue
      set buffered [buffer_output $inst]
      if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {$buffered ne "" && $buffered ne "NULL"} {
        foreach next [$buffered getITerms] {
          if {[[[$next getInst] getMaster] isSequential] && [[$next getMTerm] getName] eq "D"} {
            lappend flops [$next getInst]
          }
        }
      }
    }
    foreach flop $flops {
      lassign [flop_centre $flop] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      incr captures
      if {$distance > $capture_limit} {
        incr far
        if {$far <= 5} { puts "  [$flop getName] is [format %.1f $distance] um from [$macro getName]/[[$pin getMTerm] getName]" }
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_name [$flop getName]
      }
    }
  }
}
verdict "capture registers" [expr {$captures > 0 && !$far}] \
  [format "%d of %d within %.0f um of their dout pin, worst %.1f um (%s)" [expr {$captures - $far}] $captures $capture_limit $worst $worst_name]

# pins by edge
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc edge_of {name} {
  global die
  lassign [pin_place $name] x y
  if {$x <= [$die xMin] + 1000} { return west }
  if {$x >= [$die xMax] - 1000} { return east }
  if {$y <= [$die yMin] + 1000} { return south }
  if {$y >= [$die yMax] - 1000} { return north }
  return inside
}
set wrong {}
set lanes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge [edge_of $name]
  if {[regexp {^ig([0-3])_} $name -> lane]} {
    set wanted west
    dict lappend lanes ig$lane [lindex [pin_place $name] 1]
  } elseif {[regexp {^eg([0-3])_} $name -> lane]} {
    set wanted east
    dict lappend lanes eg$lane [lindex [pin_place $name] 1]
  } else {
    set wanted south
  }
  if {$edge ne $wanted} { lappend wrong "$name on $edge" }
}
verdict "pin edges" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "ingress west, egress east, the rest south"}]
set order_ok 1
foreach kind {ig eg} {
  for {set lane 1} {$lane < 4} {incr lane} {
    set below [tcl::mathfunc::max {*}[dict get $lanes $kind[expr {$lane - 1}]]]
    set above [tcl::mathfunc::min {*}[dict get $lanes $kind$lane]]
    if {$below >= $above} { set order_ok 0 }
  }
}
verdict "pin lane order" $order_ok "lane 0 south, lanes in order up each edge"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set split_ok [expr {[tcl::mathfunc::max {*}[dict get $lanes eg1]] < $middle &&
  [tcl::mathfunc::min {*}[concat [dict get $lanes eg2] [dict get $lanes eg3]]] > [lindex [lsort -real [lmap b $boxes { lindex $b 1 }]] end] * $micron}]
verdict "egress lane halves" $split_ok "lanes 0 and 1 in the south half, lanes 2 and 3 beside the northmost SRAM row"
set centre_ok 1
foreach name {clk rst_n mclk mrst_n scan_en scan_mode} {
  lassign [pin_place $name] x y
  if {abs($x - ([$die xMin] + [$die xMax]) / 2) > [$die dx] / 10} { set centre_ok 0 }
}
verdict "clock and test pins" $centre_ok "within a tenth of the width of the south centre"

# port registers beside their pins
# A register counts when only buffers stand between it and a data port.
set port_limit 30.0
set port_registers 0
set far 0
set worst 0.0
set worst_name ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(ig[0-3]_|eg[0-3]_(strobe|ts|mfp)|fr_)} $name]} {
    set direction in
  } elseif {[regexp {^eg[0-3]_(data|valid)} $name]} {
    set direction out
  } else {
    continue
  }
  lassign [pin_place $name] pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set registers {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set sequential [[$inst getMaster] isSequential]
      if {$direction eq "in" && [$iterm isInputSignal]} {
        if {$sequential && [[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        } elseif {[buffer_output $inst] ni {"" NULL}} {
          lappend nets [buffer_output $inst]
        }
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        if {$sequential} {
          lappend registers $inst
        } elseif {[buffer_output $inst] ni {"" NULL}} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
          }
        }
      }
    }
  }
  foreach register $registers {
    lassign [flop_centre $register] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    incr port_registers
    if {$distance > $port_limit} {
      incr far
      if {$far <= 5} { puts "  [$register getName] is [format %.1f $distance] um from $name" }
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_name "[$register getName] at $name"
    }
  }
}
verdict "port registers" [expr {$port_registers > 0 && !$far}] \
  [format "%d of %d within %.0f um of their pin, worst %.1f um (%s)" [expr {$port_registers - $far}] $port_registers $port_limit $worst $worst_name] port_registers

# routing layers: signal pins and wires up to met4, met5 only for supplies
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer met4] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_signal} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set met5_nets {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
        dict set met5_nets [$net getName] [$net getSigType]
      }
    }
  }
}
set signal_met5 [dict keys [dict filter $met5_nets value SIGNAL]]
verdict "routing layers" [expr {![llength $high] && ![llength $signal_met5] && [dict size $met5_nets]}] \
  "signal pins above met4: [llength $high], signal nets on met5: [llength $signal_met5], supply nets on met5: [join [dict keys $met5_nets] { }]"

# scan chains
set domain {}
foreach clock {clk mclk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set first_stages {}
foreach group [tsi::synchronizer_groups $block $::env(CHECK_NETLIST) [$block getName]] {
  dict set first_stages [[lindex $group 0] getName] 1
}

# scan inputs and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
  }
  return $found
}

set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$port getNet]]
  set length 0
  set clocks {}
  set ending ""
  set problem ""
  while {1} {
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after $length flops"
      break
    }
    set next [lindex $loads 0]
    if {[string match *dbBTerm* $next]} {
      set ending [$next getName]
      break
    }
    set name [$next getName]
    if {[dict exists $chained $name]} {
      set problem "$name is on two chains"
      break
    }
    dict set chained $name $chain
    dict set clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}] 1
    incr length
    set last $name
    set loads [scan_loads [[$next findITerm Q] getNet]]
  }
  if {$problem eq "" && $ending ne "scan_out\[$chain\]"} { set problem "ends on $ending" }
  if {$problem eq "" && [dict size $clocks] != 1} { set problem "clocks [dict keys $clocks]" }
  if {$problem eq "" && [dict exists $first_stages $last]} { set problem "ends on the first stage $last" }
  verdict "scan chain $chain" [expr {$problem eq "" && $length > 0}] \
    [expr {$problem eq "" ? "$length flops on [dict keys $clocks]" : $problem}]
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
verdict "scan coverage" [expr {!$loose}] "$loose scan flops on no chain"

puts "$passed passed, $failed failed, $known listed misses"
exit [expr {$failed ? 1 : 0}]
