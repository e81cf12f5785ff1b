source [file join $::env(TSI_FLOW) geometry.tcl]

# capture registers
# Each register that captures an SRAM read, directly or behind the one gate
# of the write forwarding that feeds it alone, is moved beside its dout pin, just outside the halo,
# with that gate. The dout pins carry a load limit of 27.56 fF, so a long
# wire there breaks the macro's own timing view. Detailed placement
# legalizes them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr {round($tsi::halo * $micron)}]
set row [expr {round($tsi::row_height * $micron)}]

proc sequential {inst} {
  return [[$inst getMaster] isSequential]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set moved 0
foreach macro [tsi::srams $block] {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    set group {}
    foreach load [loads [$iterm getNet]] {
      if {[sequential $load]} {
        lappend group $load
        continue
      }
      set net [output_net $load]
      if {$net eq "NULL"} continue
      set next [loads $net]
      if {[llength $next] == 1 && [sequential [lindex $next 0]]} {
        lappend group $load [lindex $next 0]
      }
    }
    foreach inst $group {
      if {[$inst isFixed]} continue
      set width [[$inst getMaster] getWidth]
      switch $side {
        west { $inst setLocation [expr {[$box xMin] - $halo - $width}] $y }
        east { $inst setLocation [expr {[$box xMax] + $halo}] $y }
        south { $inst setLocation $x [expr {[$box yMin] - $halo - $row}] }
        north { $inst setLocation $x [expr {[$box yMax] + $halo}] }
      }
      lappend ::tsi_anchored $inst
      incr moved
    }
  }
}
puts "capture registers: $moved cells moved beside their dout pins"
