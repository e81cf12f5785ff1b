# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it keeps
# one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# sram clock pins off the tree
# The tree builder puts macro clock pins on a tree of their own and balances
# it badly against the registers. The pins are taken off the clock here, and
# the hook after the tree puts each one beside its capture registers.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend ::detached_clock_pins [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [expr {[llength $::detached_clock_pins] / 3}]"

source [file join $::env(TSI_FLOW) clock_trunk.tcl]
