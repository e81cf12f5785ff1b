namespace eval tsi {
  variable sram sky130_sram_2kbyte_1rw1r_32x512_8
  variable sram_width 683.1
  variable sram_height 416.54
  variable channel 60.0
  variable halo 10.0
  variable target_utilization 0.46
  variable margin_x 5.52
  variable margin_y 5.44
  variable site_width 0.46
  variable row_height 2.72
  # SRAM top edges 0.8 um above a multiple of 6.9 um routed on sky130hd;
  # offsets of 2.5 and 3.6 um overflowed at the macro pins.
  variable top_grid 6.9
  variable top_offset 0.8

  proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
  }

  # bottom edges of the four stack positions, south first
  proc stack_rows {core_y0} {
    variable sram_height
    variable channel
    variable top_grid
    variable top_offset
    set top [expr {[snap_up [expr {$core_y0 + $channel + $sram_height - $top_offset}] $top_grid] + $top_offset}]
    set pitch [snap_up [expr {$sram_height + $channel}] $top_grid]
    set rows {}
    for {set position 0} {$position < 4} {incr position} {
      lappend rows [expr {$top + $position * $pitch - $sram_height}]
    }
    return $rows
  }

  # west edges of the three columns: data, centre, connection
  proc columns {core_x0 core_width} {
    variable sram_width
    variable site_width
    set gap [expr {($core_width - 3 * $sram_width) / 4.0}]
    set edges {}
    for {set column 0} {$column < 3} {incr column} {
      set x [expr {$core_x0 + $gap + $column * ($sram_width + $gap)}]
      lappend edges [snap_up $x $site_width]
    }
    return $edges
  }

  # stack position and column of a macro from its instance name
  proc slot {name} {
    set parts [split $name {/.}]
    set found {}
    foreach part $parts {
      if {[regexp {^u_([dcs])([0-3])$} $part -> kind index]} {
        lappend found [list $kind $index]
      }
    }
    if {[llength $found] != 1} {
      error "cannot tell the SRAM slot of $name"
    }
    lassign [lindex $found 0] kind index
    switch $kind {
      d { return [list 0 $index] }
      c { return [list 2 $index] }
      s {
        if {$index > 1} { error "no signaling SRAM slot for $name" }
        return [list 1 [expr {$index + 2}]]
      }
    }
  }

  proc srams {block} {
    variable sram
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram} {
        lappend found $inst
      }
    }
    if {[llength $found] != 10} {
      error "expected 10 instances of $sram, found [llength $found]"
    }
    return $found
  }
}

namespace eval tsi {
  # sky130hd scan flop of the same function and drive, or ""
  proc scan_twin {db master} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
      return ""
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
      return ""
    }
    return $twin
  }
}
