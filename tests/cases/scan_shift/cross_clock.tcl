source [file join [file dirname [info script]] walk.tcl]
read_db $::env(SCAN_EDIT_IN)

set flop [chain_flop 2 50]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[[ord::get_db_block] findBTerm mclk] getNet]
puts "chain 2 flop [$flop getName] moved to mclk"

write_db $::env(SCAN_EDIT_OUT)
