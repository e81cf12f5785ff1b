source [file join [file dirname [info script]] walk.tcl]
read_db $::env(SCAN_EDIT_IN)

set flop [chain_flop 3 100]
[$flop findITerm SCD] disconnect
puts "chain 3 cut at the scan input of [$flop getName]"

write_db $::env(SCAN_EDIT_OUT)
