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

# vias onto the macros' supply bars
# The strap pair lies along the turned macros' northern met4 bars, and
# pdngen sets one via array over each overlap. A bar with vias over less
# than half its macro's width would leave the macro fed through its other
# bars alone (PSM-0038 on every bar of route-07, whose straps lay beside them).
set unfed {}
foreach inst [tsi::srams $block] {
  set box [$inst getBBox]
  set y [expr {[$box yMin] / double($micron)}]
  foreach name {VDD VSS} bar [tsi::supply_bars [$inst getMaster] [$inst getOrient]] {
    set centre [expr {round(($y + $bar) * $micron)}]
    set covered 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire yMin] > $centre || [$wire yMax] < $centre} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getTopLayer] getName] ne "met5"} continue
        set left [expr {max([$wire xMin], [$box xMin])}]
        set right [expr {min([$wire xMax], [$box xMax])}]
        if {$right > $left} {
          incr covered [expr {$right - $left}]
        }
      }
    }
    if {$covered < [$box getDX] / 2} {
      lappend unfed "[$inst getName] $name ([format %.1f [expr {$covered / double($micron)}]] um)"
    }
  }
}
if {[llength $unfed]} {
  error "too few met5 vias on the supply bar of [join $unfed {, }]"
}
puts "power sources: every macro's supply bars carry met5 vias over at least half their width"
