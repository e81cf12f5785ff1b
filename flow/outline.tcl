source [file join $::env(TSI_FLOW) geometry.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# cell area after scan replacement
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  set twin [tsi::scan_twin $db $master]
  if {$twin ne ""} {
    incr flops
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $micron / $micron - $area}]
  }
}
set scan_area [expr {$cell_area + $scan_growth}]

# height from the four-high stacks
set rows [tsi::stack_rows $tsi::margin_y]
set core_height [tsi::snap_up [expr {[lindex $rows 3] + $tsi::sram_height + $tsi::channel - $tsi::margin_y}] $tsi::row_height]

# width from the utilization target, at least the channel minimum
set macros [llength [tsi::srams $block]]
set keepout [expr {$macros * ($tsi::sram_width + 2 * $tsi::halo) * ($tsi::sram_height + 2 * $tsi::halo)}]
set needed [expr {($scan_area / $tsi::target_utilization + $keepout) / $core_height}]
# Four sites of slack keep every channel at its minimum after the macros
# snap to the site grid.
set narrowest [expr {3 * $tsi::sram_width + 4 * ($tsi::channel + $tsi::site_width)}]
set core_width [tsi::snap_up [expr {max($needed, $narrowest)}] $tsi::site_width]
set free [expr {$core_width * $core_height - $keepout}]
set utilization [expr {100.0 * $scan_area / $free}]

set die_width [expr {$core_width + 2 * $tsi::margin_x}]
set die_height [expr {$core_height + 2 * $tsi::margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $tsi::margin_x $tsi::margin_y \
  [expr {$tsi::margin_x + $core_width}] [expr {$tsi::margin_y + $core_height}]]

set report [open [file join $::env(REPORTS_DIR) outline.txt] w]
foreach {label value} [list \
  "synthesized cell area um2" [format %.0f $cell_area] \
  "flops with a scan twin" $flops \
  "scan replacement growth um2" [format %.0f $scan_growth] \
  "cell area after scan um2" [format %.0f $scan_area] \
  "macros" $macros \
  "macro and halo area um2" [format %.0f $keepout] \
  "width for target um" [format %.1f $needed] \
  "width for channels um" [format %.1f $narrowest] \
  "core width um" [format %.2f $core_width] \
  "core height um" [format %.2f $core_height] \
  "aspect ratio" [format %.3f [expr {$core_width / $core_height}]] \
  "utilization of free area pct" [format %.1f $utilization] \
  "die area" $::env(DIE_AREA) \
  "core area" $::env(CORE_AREA)] {
  puts $report [format "%-32s %s" $label $value]
  puts [format "outline: %-32s %s" $label $value]
}
close $report
