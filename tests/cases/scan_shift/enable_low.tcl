source [file join [file dirname [info script]] walk.tcl]
read_db $::env(SCAN_EDIT_IN)

# cfg_in_valid is held low in shift, so this flop captures its functional
# input and the chain loses its pattern from here on
set flop [chain_flop 5 200]
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect [[[ord::get_db_block] findBTerm cfg_in_valid] getNet]
puts "chain 5 scan enable of [$flop getName] tied to cfg_in_valid"

write_db $::env(SCAN_EDIT_OUT)
