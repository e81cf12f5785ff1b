source [file join $::env(TSI_FLOW) geometry.tcl]

# C port 0 write bus copies
# Each C macro's port 0 pins are driven by its own copy of the write bus's
# last register stage. The copy stands at the mouth of the macro's port 0
# gap, in columns of eight on the core side, so that its wires run along
# that gap only and the bus from the pending table reaches the stack's edge
# once for each macro. Detailed placement legalizes them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set regions [tsi::regions $block]
set row [expr {round($tsi::row_height * $micron)}]
set column [expr {round(20.0 * $micron)}]

# the register behind a macro pin's net, through buffers only
proc bus_driver {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs [lmap input [$inst getITerms] {
      expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}
    }]
    if {[llength $inputs] == 1 && $depth < 4} {
      return [bus_driver [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
    }
  }
  return ""
}

set copies 0
foreach slot [lsearch -all -inline $tsi::east_stack c*] {
  set macro [tsi::slot_instance $block $slot]
  set gap ""
  set registers {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(din0|addr0|wmask0|csb0|web0)} $name] || [$iterm getNet] eq "NULL"} continue
    if {$gap eq "" && [string match din0* $name]} {
      set gap [tsi::pin_gap $regions $iterm]
    }
    set register [bus_driver [$iterm getNet]]
    if {$register ne "" && $register ni $registers} {
      lappend registers $register
    }
  }
  if {$gap eq ""} {
    puts "bus copies: [$macro getName] has no connected din0 pin in a gap"
    continue
  }
  lassign [tsi::gap_mouth $regions $gap 0] x y
  set index 0
  foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    if {[$register isFixed]} continue
    set width [[$register getMaster] getWidth]
    set step [expr {$index / 8}]
    set offset [expr {($index % 8 - 4) * $row}]
    if {[lindex $gap 0] eq "west"} {
      $register setLocation [expr {$x + $step * $column}] [expr {$y + $offset}]
    } else {
      $register setLocation [expr {$x - $width - $step * $column}] [expr {$y + $offset}]
    }
    lappend ::tsi_anchored $register
    incr index
    incr copies
  }
  puts "bus copies: [llength $registers] registers of [$macro getName] at the mouth of [join $gap { gap }]"
}
puts "bus copies: $copies registers moved"
