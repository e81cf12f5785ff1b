set corner $::env(CLOCK_CORNER)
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

# read ports of every macro
# A port is read where its data outputs drive a load. Each output is
# grouped under the clock pin that launches it (clk0 or clk1).
set macros [get_cells -hierarchical -filter "is_memory==1" *]
puts "$corner: [llength $macros] macros"
if {[llength $macros] == 0} {
  fail "$corner: no macro found"
}
set read_ports [dict create]
set clock_pins [dict create]
foreach macro $macros {
  set read 0
  foreach pin [get_pins -of_objects $macro -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      continue
    }
    foreach edge [get_timing_edges -to $pin] {
      if {[$edge role] eq "Reg Clk to Q"} {
        set clock_name [get_full_name [$edge from_pin]]
        dict lappend read_ports $clock_name $pin
        dict set clock_pins $clock_name [$edge from_pin]
        incr read
      }
    }
  }
  if {$read == 0} {
    fail "$corner [get_full_name $macro]: no read port"
  }
}

# The timer's own pessimism removal works between the falling launch and the
# rising capture, so it is switched off and the common part of the two clock
# paths is credited here once, at the last buffer or gate that both share.
sta::set_crpr_enabled 0

proc clock_drivers {pin} {
  set drivers {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    lappend drivers $driver
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {[llength [get_property $input clocks]] > 0} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set pin [lindex $inputs 0]
  }
  return $drivers
}

proc common_credit {macro_drivers register_pin} {
  foreach driver [clock_drivers $register_pin] {
    if {[lsearch -exact $macro_drivers $driver] >= 0} {
      return [expr {[get_property $driver arrival_max_rise] - [get_property $driver arrival_min_rise]}]
    }
  }
  return 0.0
}

foreach mode {func shift} {
  set ::clock_tree_built 1
  set ::scan_free 0
  source $::env(TSI_ROOT)/constraints/tsi_$mode.sdc

  foreach clock_name [lsort [dict keys $read_ports]] {
    set clock_pin [dict get $clock_pins $clock_name]
    if {[llength [get_property $clock_pin clocks]] == 0} {
      fail "$corner $mode $clock_name: reached by no clock"
      continue
    }
    set macro_clock [get_property $clock_pin arrival_min_rise]
    set macro_drivers [clock_drivers $clock_pin]
    set data_pins [dict get $read_ports $clock_name]
    set registers [dict create]
    set captures {}
    set worst {}

    # The timer's own hold check on these paths starts at the falling edge
    # that launches the data, half a period from the rising edge that ends
    # it. Only its data path and capture figures are used.
    foreach data_pin $data_pins {
      set data_name [get_full_name $data_pin]
      set path_ends [find_timing_paths -path_delay min -through $data_pin -group_path_count 1000 -endpoint_path_count 4]
      set captured 0
      foreach path_end $path_ends {
        if {![$path_end is_check] || [$path_end check_role] ne "hold"} {
          continue
        }
        incr captured
        set register [get_full_name [get_property $path_end endpoint]]
        dict set registers $register 1
        set capture_edge [$path_end target_clk_edge]
        if {[$capture_edge transition] ne "^"} {
          fail "$corner $mode $data_name: $register captures on a falling edge"
          continue
        }

        # data path from the macro pin to the register
        set points [get_property $path_end points]
        set data_start {}
        foreach point $points {
          if {[get_full_name [get_property $point pin]] eq $data_name} {
            set data_start [get_property $point arrival]
          }
        }
        set data_end [get_property [lindex $points end] arrival]
        if {$data_start eq ""} {
          fail "$corner $mode $data_name: path to $register does not start at the pin"
          continue
        }
        set data_delay [expr {$data_end - $data_start}]

        # capture side as the timer sets it for this register
        set required [expr {$data_end - [get_property $path_end slack] - [sta::time_sta_ui [$capture_edge time]]}]
        set capture_clock [sta::time_sta_ui [$path_end target_clk_delay]]
        set hold [sta::time_sta_ui [$path_end margin]]
        set uncertainty [expr {$required - $capture_clock - $hold}]

        set register_clock [get_pins -of_objects [get_cells -of_objects [get_property $path_end endpoint]] -filter "is_register_clock==1"]
        lappend captures [list $data_name $register $register_clock $data_delay $required $capture_clock $hold $uncertainty]
      }
      if {$captured == 0} {
        fail "$corner $mode $data_name: reaches no capture register"
      }
    }

    # Arrival queries update the timer and void the path ends above, so the
    # credits are taken once every path has been read.
    # The macro states no output hold, so the data is taken as changing
    # right at the rising edge on the macro's clock pin.
    foreach capture $captures {
      lassign $capture data_name register register_clock data_delay required capture_clock hold uncertainty
      set credit [common_credit $macro_drivers $register_clock]
      set margin [expr {$macro_clock + $data_delay + $credit - $required}]
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin $data_name $register $data_delay $capture_clock $hold $uncertainty $credit]
      }
    }

    if {$worst eq ""} {
      continue
    }
    lassign $worst margin data_name register data_delay capture_clock hold uncertainty credit
    set line [format "%s %s %s hold margin %.3f ns, %d bits, %d registers, worst %s to %s (macro clock %.3f + data %.3f + common path %.3f - capture clock %.3f - hold %.3f - uncertainty %.3f)" \
      $corner $mode $clock_name $margin [llength $data_pins] [dict size $registers] \
      [lindex [split $data_name /] end] $register $macro_clock $data_delay $credit $capture_clock $hold $uncertainty]
    if {$margin < 0} {
      fail $line
    } else {
      puts "PASS $line"
    }
  }
}

puts "$corner: $failures failed"
exit [expr {$failures > 0}]
