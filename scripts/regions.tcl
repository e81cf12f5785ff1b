# regions of the ring and macro boxes of a database, for overflow_regions.py
# REGIONS_DB names the database and REGIONS_FILE the output, in um.
source [file join [file dirname [info script]] .. flow geometry.tcl]
read_db $::env(REGIONS_DB)
set block [ord::get_db_block]
set regions [tsi::regions $block]
set out [open $::env(REGIONS_FILE) w]
foreach slot {d0 d1 d2 d3 c0 c1 c2 c3 s0 s1 s2 s3} {
  puts $out "macro $slot [tsi::macro_box $block $slot]"
}
puts $out "core core [dict get $regions core]"
dict for {name box} [dict get $regions legs] {
  puts $out "legs $name $box"
}
dict for {name box} [dict get $regions strips] {
  puts $out "strips $name $box"
}
foreach stack {west east} {
  set index 0
  foreach box [dict get $regions gaps $stack] {
    puts $out "gaps $stack$index $box"
    incr index
  }
  puts $out "columns $stack [dict get $regions columns $stack]"
}
close $out
