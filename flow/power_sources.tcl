source [file join $::env(TSI_FLOW) geometry.tcl]

# feed points
# The chip grid feeds the block at the west and east ends of its met5
# straps. The points are written in the form that sign-off's power.sources
# takes, for the IR analysis.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open [file join $::env(REPORTS_DIR) power_sources.toml] w]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {[$wire getDX] < [$wire getDY]} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $micron}]
      lappend points [format {["met5", %.2f, %.2f]} [expr {([$wire xMin] + $micron) / double($micron)}] $y]
      lappend points [format {["met5", %.2f, %.2f]} [expr {([$wire xMax] - $micron) / double($micron)}] $y]
    }
  }
  if {![llength $points]} {
    error "no met5 straps on $name"
  }
  puts $report "sources.$name = \[[join $points {, }]\]"
  puts "power sources: [llength $points] feed points on $name"
}
close $report

# vias from the straps onto the macros' supply bars
# pdngen sets vias where two layers cross, and the turned macros' met4 bars
# run beside the met5 straps over them, so it set none there (PSM-0038 on
# every bar). Each bar gets a row of the grid's own met4 to met5 via along
# its overlap with the strap, one every 10 um.
set via ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[[$wire getBlockVia] getTopLayer] getName] eq "met5"} {
      set via [$wire getBlockVia]
    }
  }
}
if {$via eq ""} {
  error "the grid has no met4 to met5 via to copy"
}
set via_box [$via getBBox]
set via_step [expr {10 * $micron}]
set added 0
foreach inst [tsi::srams $block] {
  set box [$inst getBBox]
  set y [expr {[$box yMin] / double($micron)}]
  foreach name {VDD VSS} bar [tsi::supply_bars [$inst getMaster] [$inst getOrient]] {
    set centre [expr {round(($y + $bar) * $micron)}]
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set x [expr {[$box xMin] + 5 * $micron}]
    while {$x < [$box xMax] - 5 * $micron} {
      odb::dbSBox_create $swire $via $x $centre STRIPE
      incr added
      set x [expr {$x + $via_step}]
    }
  }
}
puts "power sources: $added vias onto the macros' supply bars"

# every macro's northern supply bars under a strap of their net, which
# covers the vias' met5 whole
set half [expr {[$via_box getDY] / 2}]
set unfed {}
foreach inst [tsi::srams $block] {
  set box [$inst getBBox]
  set y [expr {[$box yMin] / double($micron)}]
  foreach name {VDD VSS} bar [tsi::supply_bars [$inst getMaster] [$inst getOrient]] {
    set bar [expr {round(($y + $bar) * $micron)}]
    set found 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
        if {[$wire yMin] <= $bar - $half && [$wire yMax] >= $bar + $half && [$wire xMin] <= [$box xMin] && [$wire xMax] >= [$box xMax]} {
          set found 1
        }
      }
    }
    if {!$found} {
      lappend unfed "[$inst getName] $name"
    }
  }
}
if {[llength $unfed]} {
  error "no met5 strap over the supply bar of [join $unfed {, }]"
}
puts "power sources: every macro's supply bars lie under a met5 strap of their net"
