# port registers
# Every register that a data port drives or that drives a data port is
# moved beside its pin after global placement, so that the port budgets
# hold and the pin moves of the ECO revision keep short paths. Detailed
# placement legalizes them. A register counts when only buffers stand
# between it and the pin. Clocks, resets and scan ports are left out.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc pin_centre {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the point inside the core beside a pin, two microns from the core edge
# nearest to the pin
proc beside {port inst} {
  upvar core core die die micron micron
  lassign [pin_centre $port] x y
  set master [$inst getMaster]
  set inset [expr {2 * $micron}]
  set edges [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  switch $nearest {
    west { return [list [expr {[$core xMin] + $inset}] $y] }
    east { return [list [expr {[$core xMax] - $inset - [$master getWidth]}] $y] }
    south { return [list $x [expr {[$core yMin] + $inset}]] }
    north { return [list $x [expr {[$core yMax] - $inset - [$master getHeight]}]] }
  }
}

proc buffer_output {inst} {
  if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# registers that a port reaches, or that reach a port, through buffers only
proc port_registers {bterm direction} {
  set registers {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "in" && [$iterm isInputSignal]} {
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        } elseif {[buffer_output $inst] ne "NULL"} {
          lappend nets [buffer_output $inst]
        }
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        } elseif {[buffer_output $inst] ne "NULL"} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend nets [$input getNet]
            }
          }
        }
      }
    }
  }
  return $registers
}

# buffers between a port and its registers
proc port_buffers {bterm direction} {
  set buffers {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[buffer_output $inst] eq "NULL" || $inst in $buffers} continue
      if {$direction eq "in" && [$iterm isInputSignal]} {
        lappend buffers $inst
        lappend nets [buffer_output $inst]
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        lappend buffers $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $buffers
}

# Before detailed placement each register goes onto the free sites nearest
# its pin and is made FIRM: legalization after timing repair had moved them
# up to 45.7 um from their pins in the crowded edge rows.
set legal [expr {[info exists ::env(TSI_PORT_REGISTERS_LEGAL)] && $::env(TSI_PORT_REGISTERS_LEGAL)}]
if {$legal} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  # occupied stretches of each row, from the fixed cells (taps)
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_site {x y width} {
  upvar rows rows taken taken row_height row_height
  set best ""
  set best_distance 1e18
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 site orient
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 24 * $row_height || $dy >= $best_distance} continue
    set start [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
        set clear 1
        if {[dict exists $taken $row_y]} {
          foreach stretch [dict get $taken $row_y] {
            lassign $stretch x0 x1
            if {$candidate < $x1 && $candidate + $width > $x0} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          set distance [expr {$dy + abs($candidate - $x)}]
          if {$distance < $best_distance} {
            set best [list $candidate $row_y $orient]
            set best_distance $distance
          }
          break
        }
      }
      if {$best ne "" && $step * $site > $best_distance} break
    }
  }
  return $best
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(ig[0-3]_|eg[0-3]_(strobe|ts|mfp)|fr_|cfg_in_data|cfg_in_valid|cfg_out_ready)} $name]} {
    set direction in
  } elseif {[regexp {^(eg[0-3]_(data|valid)|cfg_out_data|cfg_out_valid|cfg_in_ready)} $name]} {
    set direction out
  } else {
    continue
  }
  # The port's buffers follow its registers to the pin until legalization,
  # so that the placer keeps them there.
  if {!$legal} {
    foreach inst [port_buffers $bterm $direction] {
      lassign [beside [get_ports $name] $inst] x y
      $inst setLocation $x $y
      lappend ::tsi_anchored $inst
    }
  }
  foreach inst [port_registers $bterm $direction] {
    lassign [beside [get_ports $name] $inst] x y
    if {$legal} {
      # Repair may upsize the register later, and a FIRM cell cannot move
      # off a tap, so its sites leave room for the next drive strength.
      set width [expr {[[$inst getMaster] getWidth] + 6 * [lindex $rows 0 3]}]
      set place [free_site $x $y $width]
      if {$place eq ""} {
        # left to detailed placement, and counted by the floorplan check
        puts "port registers: no free sites for [$inst getName] within 24 rows of $name"
        $inst setLocation $x $y
        lappend ::tsi_anchored $inst
        incr moved
        continue
      }
      # the row's orientation, or the cell's rails face the wrong supplies
      lassign $place x y orient
      dict lappend taken $y [list $x [expr {$x + $width}]]
      $inst setOrient $orient
    }
    $inst setLocation $x $y
    if {$legal} {
      $inst setPlacementStatus FIRM
    }
    lappend ::tsi_anchored $inst
    incr moved
  }
}
puts "port registers: $moved moved beside their pins[expr {$legal ? ", on free sites and FIRM" : ""}]"
