# clock nets against their pins' box
# Every net from clk and mclk through the tree cells and gates, with the
# length of its guides (the longer side of each guide box) beside the
# half-perimeter of its pins. The five longest detours are printed.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set pending {}
  foreach name {clk mclk} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *__clkbuf_* $master] || [string match *__clkinv_* $master] || [string match *__buf_* $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
      } elseif {[string match *__sdlclkp_* $master]} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL" && [$output getNet] ni $found} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

proc clock_detours {label} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach net [clock_tree_nets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + max([$box dx], [$box dy])}]
    }
    set length [expr {$length / double($micron)}]
    lappend rows [list [expr {$length - $span}] $length $span [$net getName]]
  }
  puts "clock guides $label: [llength $rows] clock nets"
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
    lassign $row excess length span name
    puts [format "clock guides %s: %s guide %.0f um, pins' half-perimeter %.0f um, excess %.0f um" $label $name $length $span $excess]
  }
}

# antenna repair
# The router's estimate of the wire on each gate falls short of the layout
# that detailed route makes, so repair works to 30% under the rule. On the
# congested first pass the reroute after the first diodes ran for over half
# an hour (route-02), so TSI_ANTENNA_ROUNDS can hold it to a check.
clock_detours "before antenna repair"
if {$::env(TSI_ANTENNA_ROUNDS) > 0} {
  repair_antennas -iterations $::env(TSI_ANTENNA_ROUNDS) -ratio_margin 30
  check_placement -verbose
  clock_detours "after antenna repair"

  # route again from scratch
  # The rounds route the nets of the diodes and of the cells that their
  # legalization moved again into a full map, and in route-31 one clock net
  # so routed ran about 3 mm round the west stack for 444 um of pins' box.
  # A full route with the diodes in place gives the clock nets their first
  # choice again.
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_after_antennas.rpt
  clock_detours "after the second route"
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# supplies of the diodes
global_connect
