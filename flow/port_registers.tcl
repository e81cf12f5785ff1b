# port registers
# The ingress input registers and the lane 2 and 3 egress output registers
# are moved beside their pins after global placement, so that the pin moves
# of the ECO revision keep short paths. Detailed placement legalizes them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pin_y {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set moved 0
foreach port [get_ports ig*] {
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    $inst setLocation [expr {[$core xMin] + 2 * $micron}] [pin_y $port]
    incr moved
  }
}
foreach port [get_ports {eg2_data* eg2_valid eg3_data* eg3_valid}] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    $inst setLocation [expr {[$core xMax] - 2 * $micron - [[$inst getMaster] getWidth]}] [pin_y $port]
    incr moved
  }
}
puts "port registers: $moved moved beside their pins"
