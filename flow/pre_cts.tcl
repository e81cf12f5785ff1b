# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it keeps
# one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# sram pins and clock gates off the tree
# The tree builder puts macro clock pins and clock gates on a tree of their
# own and balances it badly against the registers (a first build clocked the
# gated flops 2.4 ns ahead of the others). The macro pins and gates are taken
# off the clock here, and each gate's registers are put on the gate's own
# clock net, so that the register tree is built over every flop. The hook
# after the tree puts the gates and macros back.
set block [ord::get_db_block]
set ::detached_clock_pins {}
set ::gated_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set gate [string match *__sdlclkp_* [$master getName]]
  if {![$master isBlock] && !$gate} {
    continue
  }
  set clock_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      set clock_net [$iterm getNet]
      lappend ::detached_clock_pins [$inst getName] [[$iterm getMTerm] getName] [$clock_net getName]
      $iterm disconnect
    }
  }
  if {!$gate || $clock_net eq ""} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  dict set ::gated_registers [$inst getName] [list [$gated_net getName] $sinks]
}
puts "clock pins taken off the tree: [expr {[llength $::detached_clock_pins] / 3}]"
set moved 0
dict for {gate_name gated} $::gated_registers {
  incr moved [expr {[llength [lindex $gated 1]] / 2}]
}
puts "gated registers moved to their root clock: $moved"
