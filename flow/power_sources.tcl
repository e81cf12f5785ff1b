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
# Unturned, the macros' met4 bars run north-south and every met5 strap of
# their net crosses them, where pdngen sets a via array. A bar with fewer
# vias than half the straps of its net that cross it would leave the macro
# fed through its other bars alone (PSM-0038 on every bar of route-07, in
# the band floorplan, whose straps lay beside the bars).
set unfed {}
set crossed 0
foreach inst [tsi::srams $block] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($micron)}]
  foreach name {VDD VSS} pin {vccd1 vssd1} {
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5" || [$wire getDX] < [$wire getDY]} continue
        if {[$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr straps
        }
      }
    }
    foreach bar [dict get [tsi::supply_bars [$inst getMaster] [$inst getOrient]] $pin] {
      set centre [expr {round(($x0 + $bar) * $micron)}]
      set vias 0
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] || [$wire xMin] > $centre || [$wire xMax] < $centre} continue
          if {[$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          if {[[$via getTopLayer] getName] eq "met5"} {
            incr vias
          }
        }
      }
      incr crossed
      if {$straps == 0 || 2 * $vias < $straps} {
        lappend unfed "[$inst getName] $name bar at [format %.2f $bar] um ($vias vias, $straps straps)"
      }
    }
  }
}
if {[llength $unfed]} {
  error "too few met5 vias on the supply bars of [join $unfed {, }]"
}
puts "power sources: each of $crossed macro supply bars carries a met5 via at half or more of the straps of its net across the macro"
