source [file join $::env(TSI_FLOW) geometry.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# rows and taps
# Rows stop at the 10 um halo of every SRAM, and the channel rows get taps
# like any other row.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $tsi::halo -halo_width_y $tsi::halo

# halos
# Global placement reads blockages, not rows, so each SRAM with its halo is
# blocked as well. The blockages come after macro placement, whose placer
# takes them for lost area even with every macro fixed (MPL-0065).
foreach inst [tsi::srams $block] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[$box xMin] / double($micron) - $tsi::halo}] [expr {[$box yMin] / double($micron) - $tsi::halo}] \
    [expr {[$box xMax] / double($micron) + $tsi::halo}] [expr {[$box yMax] / double($micron) + $tsi::halo}]]
}

# gap blockages
# Logic that global placement puts in a gap wires it to other gaps straight
# over the macros between them (route-17). Each gap is blocked through
# global placement but for 1%, and its capture and lane registers are
# locked there beforehand (flow/pre_global_place.tcl). The legs beside the
# centre pairs are core, and stay open.
set boxes {}
foreach inst [tsi::srams $block] {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
                      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
set limit $tsi::channel_limit
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$by0 > $ay1 && $by0 - $ay1 < $limit && $x1 > $x0} {
      create_blockage -region [list $x0 [expr {$ay1 + $tsi::halo}] $x1 [expr {$by0 - $tsi::halo}]] -max_density 1
    }
  }
}

source [file join $::env(TSI_FLOW) edge_channels.tcl]
