source [file join $::env(TSI_FLOW) geometry.tcl]

# scan flops
# Every flop becomes its scan twin of the same function and drive. The scan
# pins stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set twin [tsi::scan_twin $db [$inst getMaster]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan replace: $swapped flops swapped"
