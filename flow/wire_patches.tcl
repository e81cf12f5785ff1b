# minimum-area patches of the detailed router
# Each patch is a RECT entry in its net's wire. Extraction drops them
# (eco-04), so the stages count them around every write.
proc wire_patches {} {
  set decoder [odb::new_dbWireDecoder]
  set rectangles 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set found 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT} {
        incr found
      }
    }
    if {$found > 0} {
      incr rectangles $found
      incr nets
    }
  }
  return [list $rectangles $nets]
}
