# repair after detailed route
# Runs ahead of the fill on the routed database. Slew, capacitance, setup
# and hold are repaired with the flow's constraints, which leave scan_en
# free so that the shift paths are repaired too. The new and resized cells
# are legalized with every other cell locked, only their nets lose their
# wires and are routed again, and antennas that the new wires break get
# diodes. The clock nets and the macros keep their cells and wires.
if {!$::env(TSI_ROUTE_REPAIR)} {
  return
}
set_thread_count $::env(TSI_ROUTE_THREADS)
set block [ord::get_db_block]
set ::started [clock seconds]
source [file join $::env(TSI_FLOW) wire_patches.tcl]

proc step {text} {
  puts "route repair: [expr {[clock seconds] - $::started}] s: $text"
}

# Extraction drops the detailed router's minimum-area patches from the wires
# it reads (eco-04), so it runs in a process of its own on the written
# database, and this session reads back only the SPEF. No database is
# written here after an extraction.
proc parasitics {name} {
  set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/$name.odb
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$name.spef
  exec openroad -no_splash -no_init -threads $::env(TSI_ROUTE_THREADS) -exit \
    [file join $::env(TSI_FLOW) extract.tcl] >@ stdout 2>@ stderr
  read_spef $::env(EXTRACT_SPEF)
  step "parasitics of $name.odb read"
}

# Sign-off times each mode at each corner in a session of its own, and so
# do these reports, on the database and SPEF of the name given.
proc mode_timing {name label} {
  set jobs {}
  set slacks {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set log $::env(LOG_DIR)/5_3_timing_${label}_${mode}_$corner.log
      set command [list env ROUTE_TIMING_DB=$::env(RESULTS_DIR)/$name.odb ROUTE_TIMING_SPEF=$::env(RESULTS_DIR)/$name.spef \
        ROUTE_TIMING_MODE=$mode ROUTE_TIMING_CORNER=$corner ROUTE_TIMING_LABEL=$label \
        openroad -no_splash -no_init -threads 1 -exit [file join $::env(TSI_FLOW) route_timing.tcl]]
      lappend jobs [open "|$command 2>@1" r] $log
    }
  }
  foreach {channel log} $jobs {
    set text [read $channel]
    set file [open $log w]
    puts -nonewline $file $text
    close $file
    if {[catch {close $channel} message]} {
      error "timing report failed, see $log: $message"
    }
    set lines [regexp -all -inline -line {^route timing .*$} $text]
    if {[llength $lines] != 1 || ![regexp {setup (\S+) ns .* hold (\S+) ns} [lindex $lines 0] -> setup hold]} {
      error "no timing figures in $log"
    }
    puts [lindex $lines 0]
    lappend slacks $setup $hold
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc summary {label} {
  puts [format "route repair %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $label \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}

proc patches {label} {
  lassign [wire_patches] rectangles nets
  puts "route repair $label: $rectangles patch rectangles on $nets nets"
}

# instances that are new or have another cell or place than at the start
proc changed {start} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne $now} {
      lappend found $inst
    }
  }
  return $found
}

# A routed database can stop detailed route on a pin without an access
# point (DRT-1231), on a net that was not changed. Routed again in the same
# session after that stop, the changed nets kept 6,808 shorts through 60
# iterations (route-27); with that net's wires removed before the first
# route they converged to none. So the stage names the net in
# 5_3_access_nets.txt and stops, and make runs it again, which first
# removes the wires of every net named there.
set ::access_nets [file join $::env(RESULTS_DIR) 5_3_access_nets.txt]
proc route_changed {arguments} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }
  set net [[[ord::get_db_block] findITerm $pin] getNet]
  set file [open $::access_nets a]
  puts $file [$net getName]
  close $file
  error "route repair: no access point at $pin, on [$net getName]; the stage runs again without its wires"
}

if {[file exists $::access_nets]} {
  set file [open $::access_nets]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route repair: no net $name, named in $::access_nets"
    }
    puts "route repair: the wires of $name removed ahead of the route"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $file
}

# before
# Port budgets follow the mean clock arrival, so the constraints are read
# again once the parasitics are in.
patches "after detailed route"
parasitics 5_2_route
set ::clock_tree_built 1
source $::env(TSI_SDC_FILE)
summary "after detailed route"

# repair
# New nets have no extracted wires, so the resizer estimates them from wire
# load models (EST-0027).
# The flow clears the cell restrictions in this step, and without them the
# resizer took a probe_p_8 as a buffer, whose output global route cannot
# reach (GRT-0029 in route-05).
set_dont_use $::env(TSI_DONT_USE)
source [file join $::env(TSI_FLOW) route_layers.tcl]
foreach layer {met1 met2 met3 met4} adjustment $::env(TSI_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Each round repairs on the parasitics of the last one's written database,
# so that the second round sees the rerouted nets as extracted rather than
# estimated, and only the second round sizes the last violators (last
# gasp). The first round always runs, a further one only while a mode or
# corner misses setup or hold.
set worst [mode_timing 5_2_route routed]
for {set round 0} {$round < $::env(TSI_REPAIR_ROUNDS) && ($round == 0 || $worst < 0)} {incr round} {
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_design
  set last_gasp [expr {$round ? {} : {-skip_last_gasp}}]
  repair_timing -setup {*}$last_gasp
  repair_timing -hold -hold_margin $::env(TSI_HOLD_MARGIN) -skip_last_gasp
  step "repaired"

  # legalize the changed cells only
  # A FIRM port register that the repair resized has grown over its
  # neighbours, so it may move too and is FIRM again afterwards.
  set changes [changed $start]
  set firm {}
  foreach inst $changes {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
  puts "route repair: [llength $firm] FIRM port registers among the changed cells"

  # route the nets of the changed cells again
  set nets [dict create]
  foreach inst [changed $start] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route repair: [llength [changed $start]] cells changed, [dict size $nets] nets routed again"

  # Pin access is not run again ahead of this route: with new access points
  # on every instance, the incremental global route took every net as changed
  # and removed the wires of 63,897 nets (route-10), so that detailed route
  # started over.
  set congestion [lsearch -inline -exact $::env(TSI_GLOBAL_ROUTE_ARGS) -allow_congestion]
  global_route -end_incremental {*}$congestion
  set route_arguments [list {*}$::env(TSI_DETAILED_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt]

  route_changed $route_arguments
  step "changed nets routed"

  # antennas
  # Rerouted long nets can break the rule again. Diodes go beside the gates,
  # and each round routes their nets again in this session.
  set antenna_round 0
  while {[check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas.log] > 0 && $antenna_round < $::env(TSI_REPAIR_ANTENNA_ROUNDS)} {
    incr antenna_round
    repair_antennas {*}$congestion
    route_changed $route_arguments
    step "antenna round $antenna_round"
  }

  # after
  patches "after repair round $round"
  orfs_write_db $::env(RESULTS_DIR)/5_3_${round}_repair.odb
  parasitics 5_3_${round}_repair
  source $::env(TSI_SDC_FILE)
  summary "after repair round $round"
  set worst [mode_timing 5_3_${round}_repair repaired_$round]
}

# padding of the tie cells
# Antenna repair places its diodes after the round's legalization and
# without the tie cells' padding, so the fill's placement check can stop on
# a cell beside a conb_1 (DPL-0033 in route-27). Such cells are listed, and
# the fill runs without the padding; the DRC check judges their spacing
# (npc.2).
if {[catch {check_placement -verbose} message]} {
  puts "route repair: placement check with the tie cells' padding: $message"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}
