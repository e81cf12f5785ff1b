source [file join $::env(TSI_FLOW) geometry.tcl]

# gap buffers
# A net with pins in two or more gaps of a stack gets a Steiner tree that
# runs north-south over the macros between them (route-17: 100 such nets,
# 5,177 gcells of guide over the C stack). Each gap's sinks other than the
# driver's own gap are driven by a buffer at the gap's mouth, on the core
# side of the stack, so that the net's trunk runs through the core region
# and each branch along its gap.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set regions [tsi::regions $block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

set buffered 0
set inserted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net isDoNotTouch]} continue
  set driver ""
  set groups [dict create]
  set port_gaps {}
  foreach iterm [$net getITerms] {
    set gap [tsi::pin_gap $regions $iterm]
    if {[$iterm isOutputSignal]} {
      set driver $gap
    } elseif {$gap ne ""} {
      dict lappend groups $gap $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set gap [tsi::gap_at $regions [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $gap
    } elseif {$gap ne ""} {
      lappend port_gaps $gap
    }
  }
  set gaps [lsort -unique [concat [dict keys $groups] $port_gaps [expr {$driver eq "" ? {} : [list $driver]}]]]
  if {[llength $gaps] < 2} continue
  incr buffered
  dict for {gap sinks} $groups {
    if {$gap eq $driver || $gap in $port_gaps} continue
    set buffer [odb::dbInst_create $block $master gap_buffer_$inserted]
    set branch [odb::dbNet_create $block gap_net_$inserted]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[tsi::gap_mouth $regions $gap [$master getWidth]]
    $buffer setPlacementStatus PLACED
    incr inserted
  }
}
puts "gap buffers: $inserted at the gaps' mouths on $buffered nets with pins in two or more gaps"
