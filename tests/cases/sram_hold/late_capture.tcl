read_db $::env(SRAM_EDIT_IN)
set block [ord::get_db_block]

# first register that a macro read data pin drives
set captures {}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match dout* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[[$sink getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend captures $inst
      }
    }
  }
}
if {[llength $captures] == 0} {
  puts "no capture register found"
  exit 1
}
set capture [lindex $captures 0]

# delay chain in front of its clock pin
set delay [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set clock_pin [$capture findITerm CLK]
set source [$clock_pin getNet]
$clock_pin disconnect
# The cells stand on the register's own site. The copy is only timed and
# never legalized.
lassign [$capture getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [odb::dbInst_create $block $delay late_capture_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $source
  set source [odb::dbNet_create $block late_capture_clock_$stage]
  [$cell findITerm X] connect $source
}
$clock_pin connect $source
puts "late capture register [string map {\\ {}} [$capture getName]]"
write_db $::env(SRAM_EDIT_OUT)
