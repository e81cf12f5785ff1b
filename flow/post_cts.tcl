# timing with the built tree
set ::clock_tree_built 1
source $::env(TSI_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 3

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# read data registers behind a macro port, through repair buffers
proc capture_registers {net} {
  set registers {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
      lappend registers {*}[capture_registers [output_net $inst]]
    } elseif {[clock_iterm $inst] ne ""} {
      lappend registers $inst
    }
  }
  return $registers
}

proc gated {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]]}]
}

proc nearest {insts x y} {
  set best ""
  set best_distance 1e12
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# buffer at the clock pin
# The pin sits at the south centre, a millimetre from the root. Driven from
# the port alone, that wire took 0.74 ns and gave the root a 0.96 ns slew.
set block [ord::get_db_block]
set port_net [$block findNet clk]
set root_loads {}
foreach iterm [$port_net getITerms] {
  lappend root_loads $iterm
}
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_pin_clk]
set pin_net [odb::dbNet_create $block clknet_pin_clk]
$pin_net setSigType CLOCK
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $pin_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm X] connect $pin_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$pin_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 20000}]
$pin_buffer setPlacementStatus PLACED

# clock gates onto the tree
# Each gate takes the place of the leaf buffer that clocked most of its
# registers. It joins that buffer's input net, and its registers go back
# behind it, so that gated and free registers hang one stage below the same
# level of the tree. Leaf buffers left without loads are removed.
set emptied {}
dict for {gate_name gated} $::gated_registers {
  lassign $gated gated_net_name sinks
  set gate [$block findInst $gate_name]
  set gated_net [$block findNet $gated_net_name]
  set votes [dict create]
  set sink_iterms {}
  foreach {sink_inst sink_pin} $sinks {
    set iterm [[$block findInst $sink_inst] findITerm $sink_pin]
    lappend sink_iterms $iterm
    dict incr votes [[$iterm getNet] getName]
  }
  set leaf_net_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set leaf_net [$block findNet $leaf_net_name]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  foreach iterm $sink_iterms {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $gated_net
    lappend emptied $old_net
  }
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      [$gate findITerm CLK] connect [$iterm getNet]
    }
  }
  # Each gate drives up to 16 registers over some 200 um, which took the
  # smallest gate 1.4 ns at the slow corner.
  $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
}
set removed 0
foreach net [lsort -unique $emptied] {
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL" && [string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "clock gates on the tree: [dict size $::gated_registers], leaf buffers removed: $removed"
global_connect
estimate_parasitics -placement

# sram clock pins onto the tree
# Each macro clock pin joins the leaf net of the latest of its capture
# registers, so that no capture register is clocked after its macro. The
# macro drives read data until shortly after the next rising edge, and its
# Liberty view states no output hold. A port without readers joins the leaf
# of the nearest register of its own wrapper. Gated leaves are never used,
# since the macro must see every edge.
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
foreach {inst_name pin_name root_name} $::detached_clock_pins {
  set inst [$block findInst $inst_name]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm $pin_name]
  set port [string index $pin_name end]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[string match "dout${port}\\\[*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[capture_registers [$iterm getNet]]
    }
  }
  set registers [lmap register [lsort -unique $registers] {
    if {[gated [[clock_iterm $register] getNet]]} continue
    set register
  }]

  if {[llength $registers] > 0} {
    set latest -1e9
    foreach register $registers {
      set arrival [get_property [dict get $register_pins [clock_iterm $register]] arrival_max_rise]
      if {$arrival > $latest} {
        set latest $arrival
        set leaf [[clock_iterm $register] getNet]
      }
    }
    set reason "latest of [llength $registers] capture registers at [format %.3f $latest] ns"
  } else {
    set wrapper [lindex [split $inst_name /] 0]
    set own {}
    foreach register [$block getInsts] {
      set register_clock [clock_iterm $register]
      if {[string match $wrapper/* [$register getName]] && ![[$register getMaster] isBlock]
          && [dict exists $register_pins $register_clock] && [$register_clock getNet] ne "NULL"
          && ![gated [$register_clock getNet]]} {
        lappend own $register
      }
    }
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set leaf [[clock_iterm [nearest $own $pin_x $pin_y]] getNet]
    set reason "no readers, nearest register of $wrapper"
  }
  $clock_pin connect $leaf
  puts "$inst_name/$pin_name on [$leaf getName] ($reason)"
}

# tree before repair
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# hold repair with the tree
# Setup is not repaired here. Under the flow constraints the scan enable, a
# chain of some 28 buffers from placement, misses by up to 12 ns at about
# 6,800 endpoints, and setup repair only spins on it.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper -hold

# legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
