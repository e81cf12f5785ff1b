source [file join $::env(TSI_FLOW) synchronizers.tcl]

# Eight chains, stitched by location. Chains 0 to 6 hold the clk flops and
# chain 7 the mclk flops, so that no chain crosses a clock domain.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_clocks {clk clk clk clk clk clk clk mclk}

# scan flops by clock
set domain {}
foreach clock [lsort -unique $chain_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[dict exists $domain [$inst getName]]} {
      error "[$inst getName] is clocked by more than one clock"
    }
    dict set domain [$inst getName] $clock
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain [$inst getName]]} {
    error "scan flop [$inst getName] has no clock of a chain"
  }
}

# units: a lone flop, or a synchronizer with its first stage leading
set units {}
set grouped {}
foreach group [tsi::synchronizer_groups $block [file join $::env(RESULTS_DIR) 1_2_yosys.v] $::env(DESIGN_NAME)] {
  set clocks [lsort -unique [lmap inst $group { dict get $domain [$inst getName] }]]
  if {[llength $clocks] != 1} {
    error "synchronizer [[lindex $group 0] getName] spans clocks $clocks"
  }
  dict lappend units $clocks $group
  foreach inst $group { dict set grouped [$inst getName] 1 }
}
dict for {name clock} $domain {
  if {![dict exists $grouped $name]} {
    dict lappend units $clock [list [$block findInst $name]]
  }
}

proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain owns a vertical strip of its domain's flops. It runs north in
# the strip's west half and back south in its east half, so that both ends
# lie near the scan ports on the south edge.
proc strip_order {units} {
  set located [lmap unit $units { list {*}[unit_location $unit] $unit }]
  set located [lsort -real -index 0 $located]
  set half [expr {[llength $located] / 2}]
  set west [lsort -real -index 1 [lrange $located 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $located $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 2 }]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# net of an input port, after its buffer when the flow added one
proc input_net {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match *buf* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { return [$output getNet] }
      }
    }
  }
  return $net
}

# Hands the loads of a scan output, now driven by a tie cell, to the last
# flop of its chain.
proc drive_output {name net} {
  set port [port_net $name]
  set tied $port
  while {1} {
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      error "scan output $name has no driver to replace"
    }
    set master [[$driver getInst] getMaster]
    if {[string match *conb* [$master getName]]} break
    if {![string match *buf* [$master getName]]} {
      error "scan output $name is driven by [$master getName], not a tie"
    }
    set tied [[[$driver getInst] findITerm A] getNet]
  }
  set loads [lsearch -all -inline -not [$tied getITerms] $driver]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$tied getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  if {[llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied
  }
}

set enable [input_net scan_en]
set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all $chain_clocks $clock]
  set ordered [lmap entry [lsort -real -index 0 [lmap unit [dict get $units $clock] { list [lindex [unit_location $unit] 0] $unit }]] { lindex $entry 1 }]
  set per_chain [expr {int(ceil([llength $ordered] / double([llength $chains])))}]
  foreach chain $chains {
    set strip [lrange $ordered 0 [expr {$per_chain - 1}]]
    set ordered [lrange $ordered $per_chain end]
    set previous [input_net "scan_in\[$chain\]"]
    set length 0
    foreach unit [strip_order $strip] {
      foreach inst $unit {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
          $q connect [odb::dbNet_create $block "scan_${chain}_$length"]
        }
        set previous [$q getNet]
        incr length
        set last $inst
      }
    }
    drive_output "scan_out\[$chain\]" $previous
    puts $report "chain $chain clock $clock flops $length last [$last getName]"
    puts "scan chain $chain: $clock, $length flops"
  }
}
close $report

# port buffers
# A scan input without loads in the netlist gets no buffer from the flow, and
# the stitch hands a scan output's port to the last flop's net. Each such
# port gets a buffer of its own at its pin, so that no port meets a flop
# directly.
proc buffer_at {bterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set inst [odb::dbInst_create $block $master $name]
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set suffix [string map {[ _ ] {}} [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] == 1 && [string match *buf* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set inst [buffer_at $bterm "${suffix}_port_buffer"]
    set inner [odb::dbNet_create $block "${suffix}_buffered"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    if {[llength $iterms] == 1 && [string match *buf* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set inst [buffer_at $bterm "${suffix}_port_buffer"]
    set outer [odb::dbNet_create $block "${suffix}_port"]
    $bterm disconnect
    $bterm connect $outer
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $outer
  }
  incr buffered
}
puts "scan ports buffered: $buffered"
