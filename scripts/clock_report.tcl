set corner $::env(CLOCK_CORNER)
lassign [expr {[info exists ::env(CLOCK_LIMITS)] ? $::env(CLOCK_LIMITS) : "3.5 0.6"}] insertion_limit skew_limit
set failures 0

# libraries and database of one corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $corner_libs $corner]} {
  puts "FAIL $corner: no such corner"
  exit 1
}
read_liberty $cell_libs/[dict get $corner_libs $corner]
read_liberty $::env(CLOCK_SRAM_LIB)
read_db $::env(CLOCK_DB)

# parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# register and macro clock pins
# Clock gates are latches and part of the tree, not its sinks.
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isClocked] && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
puts "$corner: [llength $sinks] register and macro clock pins"
set sink_iterms {}
foreach pin $sinks {
  dict set sink_iterms [sta::sta_to_db_pin $pin] 1
}

# A pin straight on a clock port's net means there is no tree.
foreach port {clk mclk} {
  set net [[ord::get_db_block] findNet $port]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[dict exists $sink_iterms $iterm]} {
      incr direct
    }
  }
  if {$direct > 0} {
    fail "$corner $port: $direct clock pins on the port's own net, no tree"
  }
}

# The clock slew limit is caught from the SDC's own set_max_transition
# calls as the file is read, so that the figure is kept in one place.
trace add execution set_max_transition enter {apply {{command operation} {
  lappend ::transition_limits [lrange $command 1 end]
}}}

foreach mode {func shift} {
  set ::clock_tree_built 1
  set ::scan_free 0
  set ::transition_limits {}
  # The shift constraints are read over the functional ones. Each file sets
  # again everything that shapes a clock arrival (clocks, case analysis,
  # derates and the clock pin's driver).
  source $::env(TSI_ROOT)/constraints/tsi_$mode.sdc
  report_worst_slack -max -digits 3

  # slew limit on clock paths
  set slew_limit {}
  foreach arguments $::transition_limits {
    set value [lindex $arguments end-1]
    set objects [lindex $arguments end]
    if {[lsearch -exact $arguments -data_path] < 0
        && ([lsearch -exact $arguments -clock_path] >= 0 || $objects eq [current_design])
        && ($slew_limit eq "" || $value < $slew_limit)} {
      set slew_limit $value
    }
  }

  # every pin on a clock net
  # The nets come from the timer's clock network, so clock gate outputs,
  # muxes and the dummy loads of the tree are included.
  set tree_pins {}
  set missing 0
  foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
      incr missing
      continue
    }
    lappend tree_pins {*}[get_pins -of_objects $net]
  }
  if {$missing > 0} {
    fail "$corner $mode: $missing clock nets not found in the timer"
  }

  # clock slew against the limit
  set worst_slew {}
  set over 0
  set unreadable 0
  foreach pin $tree_pins {
    if {[catch {expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}} slew]
        || $slew <= 0} {
      incr unreadable
      continue
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
    }
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $pin]
    }
  }
  if {$slew_limit eq ""} {
    fail "$corner $mode: the SDC sets no maximum transition for clock paths"
  } elseif {[llength $tree_pins] == 0 || $worst_slew eq ""} {
    fail "$corner $mode: no clock tree pin with a slew"
  } else {
    lassign $worst_slew slew slew_pin
    set slew_line [format "%s %s clock slew %.3f ns, limit %.2f, %d pins, %d over, worst %s on %s" \
      $corner $mode $slew $slew_limit [llength $tree_pins] $over \
      [get_full_name $slew_pin] [get_full_name [get_nets -of_objects $slew_pin]]]
    if {$over > 0} {
      fail $slew_line
    } else {
      puts "PASS $slew_line"
    }
  }
  if {$unreadable > 0} {
    fail "$corner $mode: no slew at $unreadable clock tree pins"
  }

  set latest [dict create]
  set earliest [dict create]
  set unclocked 0
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      incr unclocked
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    foreach clock $clocks {
      set clock_name [get_name $clock]
      if {![dict exists $latest $clock_name] || $arrival > [lindex [dict get $latest $clock_name] 0]} {
        dict set latest $clock_name [list $arrival $name]
      }
      if {![dict exists $earliest $clock_name] || $arrival < [lindex [dict get $earliest $clock_name] 0]} {
        dict set earliest $clock_name [list $arrival $name]
      }
      dict incr counts [list $mode $clock_name]
    }
  }
  if {$unclocked > 0} {
    fail "$corner $mode: $unclocked clock pins reached by no clock"
  }

  # insertion is the latest arrival and skew the spread of late arrivals
  foreach clock_name [lsort [dict keys $latest]] {
    lassign [dict get $latest $clock_name] late late_pin
    lassign [dict get $earliest $clock_name] early early_pin
    set skew [expr {$late - $early}]
    set sink_count [dict get $counts [list $mode $clock_name]]
    set insertion_line [format "%s %s %s insertion %.3f ns, limit %.2f, %d pins, latest %s" \
      $corner $mode $clock_name $late $insertion_limit $sink_count $late_pin]
    set skew_line [format "%s %s %s skew %.3f ns, limit %.2f, earliest %s at %.3f" \
      $corner $mode $clock_name $skew $skew_limit $early_pin $early]
    if {$late > $insertion_limit} {
      fail $insertion_line
    } else {
      puts "PASS $insertion_line"
    }
    if {$skew > $skew_limit} {
      fail $skew_line
    } else {
      puts "PASS $skew_line"
    }
  }
  foreach clock_name {clk mclk} {
    if {![dict exists $latest $clock_name]} {
      fail "$corner $mode $clock_name: no clock pin reached"
    }
  }
}

puts "$corner: $failures failed"
exit [expr {$failures > 0}]
