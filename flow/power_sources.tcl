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
