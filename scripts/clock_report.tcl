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
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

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

foreach mode {func shift} {
  set ::clock_tree_built 1
  set ::scan_free 0
  # The shift constraints are read over the functional ones. Each file sets
  # again everything that shapes a clock arrival (clocks, case analysis,
  # derates and the clock pin's driver).
  source $::env(TSI_ROOT)/constraints/tsi_$mode.sdc
  report_worst_slack -max -digits 3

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
