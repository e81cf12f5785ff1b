set_thread_count $::env(TSI_ROUTE_THREADS)

# Antenna repair after detailed route places diodes, and a conb_1 that abuts
# some cells (o21ai_0, and3_1) breaks npc.2, so it keeps one site free on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# iterations and time of every detailed route
# The router prints each iteration, and this summary gives the count, the
# last violation count and the time of each call in the stage, the
# antenna rounds included.
if {[info commands stock_detailed_route] eq ""} {
  rename detailed_route stock_detailed_route
  proc detailed_route {args} {
    set started [clock seconds]
    utl::teeStringBegin
    set failed [catch {stock_detailed_route {*}$args} message options]
    set text [utl::teeStringEnd]
    set iterations [regexp -all {DRT-0195\] Start [^\n]* iteration} $text]
    set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $text] end]
    incr ::detailed_route_calls
    puts [format "detailed route %d: %d iterations, %s violations, %d s" $::detailed_route_calls \
      $iterations [expr {$violations eq "" ? "no count of" : $violations}] [expr {[clock seconds] - $started}]]
    if {$failed} {
      return -options $options $message
    }
  }
  set ::detailed_route_calls 0
}

# clock guides from a route of the clock nets alone
# Global route takes the clock nets through the same full legs as the
# signals and sends some of them round a stack: in route-32 the net from
# the east quarter inverter at gap 1 to the mouth of gap 0 ran about 2.2 mm
# for 515 um of pins' box, round C0 along the east core edge, and route-31's
# routed clock missed insertion and skew from such a net. So
# a copy of the database is routed with its clock nets alone, in a process
# of its own, and a clock net whose guides are longer here by more than
# TSI_CLOCK_DETOUR um takes that route's guides. Those nets are then
# routed alone ahead of the signals, below, and the signals route round
# them.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  return $length
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set clock_file $::env(RESULTS_DIR)/5_2_clock_guides.txt
exec env CLOCK_GUIDES_DB=$::env(RESULTS_DIR)/5_1_grt.odb CLOCK_GUIDES_FILE=$clock_file \
  openroad -no_splash -no_init -threads 1 -exit [file join $::env(TSI_FLOW) clock_guides.tcl] \
  > $::env(LOG_DIR)/5_2_clock_guides.log 2>@1
set clock_guides [dict create]
set file [open $clock_file]
while {[gets $file line] >= 0} {
  dict lappend clock_guides [lindex $line 0] [lrange $line 1 end]
}
close $file
if {[dict size $clock_guides] == 0} {
  error "no clock guides in $clock_file"
}

set rerouted {}
dict for {name records} $clock_guides {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock guides: no net $name"
  }
  set length 0
  foreach record $records {
    lassign $record layer via x0 y0 x1 y1
    set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
  }
  set before [guide_length $net]
  if {$before - $length <= $::env(TSI_CLOCK_DETOUR) * $micron} {
    continue
  }
  $net clearGuides
  foreach record $records {
    lassign $record layer via x0 y0 x1 y1 jumper terminal
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $terminal
  }
  lappend rerouted $net
  puts [format "clock guides: %s %.0f um, alone %.0f um" $name [expr {$before / double($micron)}] [expr {$length / double($micron)}]]
}
puts "clock guides: [dict size $clock_guides] clock nets routed alone, [llength $rerouted] take those guides"

# clock trunk ahead of the signals
# The clock nets that took guides above and the nets on the clock_trunk
# rule (flow/clock_routing.tcl) are routed alone first. The router takes only nets that have guides, so the guides
# of every other net are set aside for that route and put back after it.
# The full route that follows keeps these wires through its first three
# iterations, which only add the missing nets, and later iterations rip
# up a clock trunk only after everything else.
set trunk_nets $rerouted
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && $net ni $trunk_nets} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] > 0} {
  set trunk [dict create]
  foreach net $trunk_nets {
    dict set trunk [$net getName] 1
  }

  set held {}
  foreach net [$block getNets] {
    if {[dict exists $trunk [$net getName]]} {
      continue
    }
    set records {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend records [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $records] > 0} {
      lappend held $net $records
      $net clearGuides
    }
  }
  puts "clock trunk route: [llength $trunk_nets] nets, guides of [expr {[llength $held] / 2}] other nets set aside"

  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_clock_drc.rpt -verbose 1

  set guides 0
  foreach {net records} $held {
    foreach record $records {
      lassign $record layer via x0 y0 x1 y1 congested jumper terminal
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $terminal
      incr guides
    }
  }
  set unrouted {}
  foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "clock trunk nets without wires after their route: $unrouted"
  }
  puts "clock trunk route: [llength $trunk_nets] nets routed, $guides guides put back"
}
