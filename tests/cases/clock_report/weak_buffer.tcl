read_db $::env(CLOCK_EDIT_IN)
set block [ord::get_db_block]

# clock buffer with the most sinks
set buffer {}
set sinks 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set count [llength [$net getITerms]]
  if {$count > $sinks} {
    set buffer $inst
    set sinks $count
  }
}
if {$buffer eq ""} {
  puts "no clock buffer found"
  exit 1
}

# smallest clock buffer in its place
puts "weak clock buffer [$buffer getName], [[$buffer getMaster] getName] with [expr {$sinks - 1}] sinks"
$buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
puts "weak clock net [string map {\\ {}} [[[$buffer findITerm X] getNet] getName]]"
write_db $::env(CLOCK_EDIT_OUT)
