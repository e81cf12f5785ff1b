source [file join $::env(TSI_FLOW) geometry.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met5 straps
# Unturned, each macro's met4 supply bars run north-south along its west and
# east edges, so one set of met5 strap pairs across the die crosses every
# bar of every macro, at every pitch, with no offset per macro. The power
# and ground straps alternate at half the pitch.
set pitch $tsi::met5_pitch
set width $tsi::met5_width
set spacing [expr {$pitch / 2.0 - $width}]
set met5_offset [expr {$pitch / 4.0}]

# met4 pairs
# A pair is a power strap and a ground strap two met4 tracks apart, each
# centred between two tracks, so that each strap takes two tracks.
set track_grid [$block findTrackGrid [$tech findLayer met4]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {$track_origin / double($micron)}]
set track_step [expr {$track_step / double($micron)}]
set pair_step [expr {2 * $track_step}]
set pair_spacing [expr {$pair_step - $tsi::met4_width}]
proc pair_at {x} {
  global track_origin track_step pair_step
  set power [expr {$track_origin + (round(($x - $pair_step / 2.0 - $track_origin) / $track_step - 0.5) + 0.5) * $track_step}]
  return [list $power [expr {$power + $pair_step}]]
}

# column pairs
# Every column of rows gets its own pair at the centre of its rows: each
# leg column (the legs beside the centre pairs on one side, with the core
# between them), and each stack column, whose pair runs through every gap of the
# stack between the macros' halos. One pitch cannot reach both leg columns
# on a side, since they stand about 800 um apart.
set regions [tsi::regions $block]
lassign [dict get $regions legs sw] sw_x0 - sw_x1 -
lassign [dict get $regions legs se] se_x0 - se_x1 -
lassign [dict get $regions columns west] - - west_x0 -
lassign [dict get $regions columns east] east_x1 - - -
set west_stack_x1 [lindex [dict get $regions core] 0]
set east_stack_x0 [lindex [dict get $regions core] 2]
proc pair_inside {pair west east} {
  return [expr {[lindex $pair 0] - $tsi::met4_width / 2.0 >= $west && [lindex $pair 1] + $tsi::met4_width / 2.0 <= $east}]
}
set pairs {}
set labels {}
foreach {label west east} [list \
  "west stack" $west_x0 $west_stack_x1 \
  "west legs" [expr {$sw_x0 + $tsi::halo}] [expr {$sw_x1 - $tsi::halo}] \
  "east legs" [expr {$se_x0 + $tsi::halo}] [expr {$se_x1 - $tsi::halo}] \
  "east stack" $east_stack_x0 $east_x1] {
  set pair [pair_at [expr {($west + $east) / 2.0}]]
  if {![pair_inside $pair $west $east]} {
    error [format "the %s column from %.2f to %.2f um is too narrow for a met4 pair" $label $west $east]
  }
  dict set columns $label $pair
  lappend pairs $pair
}

# core pairs
# Between the two leg pairs the core's pairs stand evenly at no more than
# the pitch that the IR budget gives. The strips beside the die edge under
# the south pair and over the north pair hold one of them, or get a pair of
# their own.
set west_leg [lindex [dict get $columns "west legs"] 0]
set east_leg [lindex [dict get $columns "east legs"] 0]
set steps [expr {int(ceil(($east_leg - $west_leg) / $tsi::core_pitch - 1e-9))}]
set core_pairs 0
for {set step 1} {$step < $steps} {incr step} {
  lappend pairs [pair_at [expr {$west_leg + $step * ($east_leg - $west_leg) / double($steps)}]]
  incr core_pairs
}
foreach strip {south north} {
  lassign [dict get $regions strips $strip] x0 - x1 -
  set held 0
  foreach pair $pairs {
    if {[pair_inside $pair $x0 $x1]} {
      set held 1
    }
  }
  if {!$held} {
    lappend pairs [pair_at [expr {($x0 + $x1) / 2.0}]]
    incr core_pairs
  }
}
puts [format "met4 pairs: 4 in the stack and leg columns, %d in the core at most %.0f um apart" $core_pairs $tsi::core_pitch]

# core grid
# met5 straps run east to west across the die and end on its west and east
# edges, where the chip grid feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# Each pair is a stripe of one strap set at its own offset, and pdngen asks
# for a pitch even then.
foreach pair $pairs {
  add_pdn_stripe -grid core -layer met4 -width $tsi::met4_width -spacing [format %.3f $pair_spacing] \
    -pitch $tsi::core_pitch -offset [format %.3f [expr {[lindex $pair 0] - $core_x0}]] -number_of_straps 1 -starts_with POWER
}
add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch -offset [format %.3f $met5_offset] \
  -spacing [format %.3f $spacing] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4} -max_columns $tsi::tie_cuts
add_pdn_connect -grid core -layers {met4 met5}

# sram grid
# The met4 bars of each SRAM are tied to the met5 straps at every crossing.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $tsi::sram \
  -halo [list $tsi::halo $tsi::halo $tsi::halo $tsi::halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
