set results $::env(ECO_RESULTS)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
source [file join $::env(TSI_ROOT) flow geometry.tcl]
set_thread_count $::env(ECO_THREADS)
set started [clock seconds]

proc step {text} {
  puts "eco: [expr {[clock seconds] - $::started}] s: $text"
}

# corners and database
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(TSI_VIEWS)/${sram}_TT_1p8V_25C.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(TSI_VIEWS)/${sram}_TT_1p8V_25C.lib
read_db $::env(ECO_BASE_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::scan_free 0
source $::env(TSI_ROOT)/constraints/tsi_eco_func.sdc
step "read $::env(ECO_BASE_DB)"

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# lane 2 and 3 paths at the slow corner: the worst setup and hold slack
proc report_lanes {label} {
  set outputs [get_ports {eg2_data* eg2_valid eg3_data* eg3_valid}]
  set inputs [get_ports {eg2_strobe eg2_ts* eg2_mfp* eg3_strobe eg3_ts* eg3_mfp*}]
  set worst {}
  foreach check {max min} {
    set least ""
    set count 0
    # a search frees the paths of the one before
    foreach side [list [list -to $outputs] [list -from $inputs]] {
      set paths [find_timing_paths -path_delay $check {*}$side -corner slow -group_path_count 1000 -endpoint_path_count 1]
      incr count [llength $paths]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$least eq "" || $slack < $least} {
          set least $slack
          set end [get_full_name [get_property $path endpoint]]
        }
      }
    }
    puts [format "lanes %s %s: %d paths, worst slack %.3f ns at %s" $label $check $count $least $end]
    dict set worst $check $least
  }
  report_checks -path_delay max -to $outputs -corner slow -format end -group_path_count 3
  report_checks -path_delay max -from $inputs -corner slow -format end -group_path_count 3
  return $worst
}

# start
# Fill is taken out here and put back at the end. Every other instance
# is recorded with its cell and place, so that the changes can be listed.
remove_fillers
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start [snapshot]
# A base after global route alone keeps its route as guides. Reading them
# here gives the incremental route below its starting point, and without
# them every unchanged net has no parasitics after that route.
if {$::env(ECO_DETAIL_ROUTE) eq "none"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_lanes before

# routing layers and capacity as in the base flow
set_routing_layers -signal met1-met4
# The base's global route adjustments (TSI_ROUTE_ADJUSTMENTS in
# flow/config.mk, passed by eco/eco.mk), one for each of met1 to met4.
if {[llength $::env(TSI_ROUTE_ADJUSTMENTS)] != 4} {
  error "TSI_ROUTE_ADJUSTMENTS must give four adjustments, met1 to met4: '$::env(TSI_ROUTE_ADJUSTMENTS)'"
}
foreach layer {met1 met2 met3 met4} adjustment $::env(TSI_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# pins of lanes 2 and 3 on the north edge
# In lane order from the west, centred on the rows of the north-east leg
# between S3's halo and the east stack's, whose tracks the base keeps free.
# Every second met2 track holds a pin.
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($micron)}]
set pitch $tsi::eco_pin_pitch
set moved_ports [concat [ports eg2_*] [ports eg3_*]]
lassign [dict get [tsi::regions $block] legs ne] leg_x0 - leg_x1 -
set centre [expr {($leg_x0 + $leg_x1) / 2.0}]
set x [expr {$centre - ([llength $moved_ports] - 1) * $pitch / 2.0}]
if {$x - $pitch < $leg_x0 + $tsi::halo} {
  error "[llength $moved_ports] pins do not fit the rows of the north-east leg from $leg_x0 to $leg_x1 um"
}
foreach name $moved_ports {
  place_pin -pin_name $name -layer met2 -location [list $x $die_height] -pin_size {0.3 0.8} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# port buffers beside their pins
# Each moved port has one buffer on its net, which follows the pin to the
# top row with the antenna diodes of that net. Detailed placement
# legalizes them below.
set core_top [[$block getCoreArea] yMax]
foreach name $moved_ports {
  set bterm [$block findBTerm $name]
  set buffers {}
  set diodes {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$iterm getInst]
    } else {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "$name has [llength $buffers] cells besides diodes on its net, expected its port buffer"
  }
  set pin [$bterm getBBox]
  foreach inst [concat $buffers $diodes] {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {([$pin xMin] + [$pin xMax] - $width) / 2}] [expr {$core_top - $height}]
  }
}
step "[llength $moved_ports] pins and their buffers moved north"

# port registers
# The registers that a moved port reaches through buffers alone stay in
# the east gaps beside their clock leaves, so that the frozen tree keeps
# every leaf wire. Moved beside the north pins, they would hang on leaf
# wires up to about 1.2 mm long and be clocked too late for the port
# budgets, which the held tree cannot repair. The repair below buffers
# the port nets to the north pins instead.
proc buffer_output {inst} {
  if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc port_registers {bterm} {
  set registers {}
  set nets [list [$bterm getNet]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$output && [$iterm isOutputSignal]} {
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        } elseif {[buffer_output $inst] ne "NULL"} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend nets [$input getNet]
            }
          }
        }
      } elseif {!$output && [$iterm isInputSignal]} {
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        } elseif {[buffer_output $inst] ne "NULL"} {
          lappend nets [buffer_output $inst]
        }
      }
    }
  }
  return $registers
}

set lane_registers {}
foreach name $moved_ports {
  foreach register [port_registers [$block findBTerm $name]] {
    if {$register ni $lane_registers} {
      lappend lane_registers $register
    }
  }
}
if {[llength $lane_registers] != [llength $moved_ports]} {
  error "[llength $lane_registers] port registers found for [llength $moved_ports] moved ports"
}
step "[llength $lane_registers] port registers stay on their clock leaves"

# what the repair may change
# Only the nets of the lane 2 and 3 paths, from the port to the first
# register and from the last register to the port, and the cells on them
# stay free. Everything else is held with dont_touch, the clock tree
# first, and released at the end.
set held_insts {}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clkbuf|clkinv|clkinvlp|sdlclkp|dlclkp)_} $master] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set free_insts {}
set free_nets {}
set outputs [get_ports {eg2_data* eg2_valid eg3_data* eg3_valid}]
set inputs [get_ports {eg2_strobe eg2_ts* eg2_mfp* eg3_strobe eg3_ts* eg3_mfp*}]
foreach pin [concat [get_fanin -to $outputs -flat] [get_fanout -from $inputs -flat]] {
  if {[get_property $pin is_port]} {
    set net [$block findNet [get_full_name $pin]]
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict set free_insts [[$iterm getInst] getName] 1
  }
  if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
    dict set free_nets [$net getName] 1
  }
}
# The moved inputs' own nets, from the pin to its buffer, stay held: hold
# repair on the ring's base tried to buffer at the port itself and stopped
# (RSZ-3009 on eg3_strobe).
foreach port $inputs {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  dict unset free_nets [$net getName]
}

# every cell on a free net, so that the repair can buffer in front of it
dict for {name value} $free_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set free_insts [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $free_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
step "[dict size $free_insts] instances and [dict size $free_nets] nets free, the rest held"

# repair of the moved paths
estimate_parasitics -placement
repair_design
report_lanes moved

# Setup is repaired whatever report_lanes shows, since the output
# registers' Q nets also feed the egress logic in the east gaps. Pin
# swaps, cloning and buffer removal are left out because they reconnect
# cells on held nets (ODB-0372).
set setup_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
repair_timing -setup {*}$setup_moves
repair_timing -hold -hold_margin 0.05 -skip_last_gasp
report_lanes repaired

# legalization
# Unchanged cells are locked, so that only the moved, resized and new
# cells find a legal place.
proc changed {start} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name] || [dict get $start $name] ne $now} {
      lappend found $inst
    }
  }
  return $found
}

proc legalize {unlocked} {
  # A FIRM port register that the repair resized has grown over its
  # neighbours, so changed cells may move whatever their status.
  foreach inst $unlocked {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $unlocked} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set unlocked [changed $start]
legalize $unlocked
step "[llength $unlocked] instances legalized"

# incremental route of the changed nets
# The wires of every net with a moved pin are removed, so that global and
# detailed route connect them again. The rest keeps its wiring.
# ECO_DETAIL_ROUTE is empty for a full detailed route, a number to stop
# it after that iteration, or "none" to keep the global route alone
# (only to try the script on a base whose route has violations).
set ::access_nets [file join $::env(ECO_RESULTS) eco_access_nets.txt]
proc reroute {since ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [changed $since] {
    foreach net [signal_nets $inst] {
      dict set nets [$net getName] $net
    }
  }
  foreach name $ports {
    set net [[$block findBTerm $name] getNet]
    dict set nets [$net getName] $net
  }
  if {[file exists $::access_nets]} {
    set file [open $::access_nets]
    foreach name [split [string trim [read $file]] \n] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name, named in $::access_nets"
      }
      dict set nets $name $net
    }
    close $file
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  step "global route of [dict size $nets] nets"
  if {$::env(ECO_DETAIL_ROUTE) eq "none"} {
    return
  }

  # A routed base can stop detailed route on a pin without an access
  # point (DRT-1231), on a net that was not changed. Routed again in the
  # same session after that stop, the repair stage's nets kept thousands
  # of shorts (route-27), so the script names the net in
  # eco_access_nets.txt and stops, and make runs it again without that
  # net's wires.
  set arguments [list -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt]
  if {$::env(ECO_DETAIL_ROUTE) ne ""} {
    lappend arguments -droute_end_iter $::env(ECO_DETAIL_ROUTE)
  }
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set net [[$block findITerm $pin] getNet]
    set file [open $::access_nets a]
    puts $file [$net getName]
    close $file
    error "eco: no access point at $pin, on [$net getName]; the script runs again without its wires"
  }
  set open {}
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "nets left without wires after detailed route: $open"
  }
  step "detailed route of [dict size $nets] nets"
}

# Extraction rewrites every wire in path order and drops the detailed
# router's minimum-area patches (4,175 met3 violations in eco-03), so it
# runs in a process of its own on a written copy of the routed database.
proc parasitics {label} {
  if {$::env(ECO_DETAIL_ROUTE) eq "none"} {
    estimate_parasitics -global_routing
    return
  }
  set db $::env(ECO_RESULTS)/eco_$label.odb
  set spef $::env(ECO_REPORTS)/eco_$label.spef
  write_db $db
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_splash -no_init -threads $::env(ECO_THREADS) -exit \
    [file join $::env(TSI_ROOT) flow extract.tcl] >@ stdout 2>@ stderr
  read_spef $spef
  step "parasitics of $db extracted"
}

reroute $start $moved_ports
parasitics routed
report_lanes routed

# where the delay sits on the worst moved paths
report_checks -path_delay max -to $outputs -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay max -from $inputs -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
set latest 0
set slowest 0
foreach register $lane_registers {
  set clock [get_pins [$register getName]/CLK]
  set latest [expr {max($latest, [get_property $clock arrival_max_rise])}]
  set slowest [expr {max($slowest, [get_property $clock slew_max_rise])}]
}
puts [format "port registers of lanes 2 and 3: latest clock arrival %.3f ns, clock slew %.3f ns at ss, mean arrival %.3f ns" \
  $latest $slowest [mean_clock_arrival clk slow]]

# post-route repair
# Hold, slew and capacitance on the routed wires, within the same free
# paths. Only the cells that this repair changes are legalized and only
# their nets routed again. Routing every ECO net once more here took the
# lane 2 outputs from +1.60 to -1.14 ns (eco-03).
set routed [snapshot]
global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_moves
repair_timing -hold -hold_margin 0.05 -skip_last_gasp
set repaired [llength [changed $routed]]
if {$repaired > 0} {
  legalize [changed $routed]
  reroute $routed {}
  parasitics repaired
  report_lanes repaired
} else {
  global_route -end_incremental -allow_congestion
}
step "post-route repair: $repaired more instances changed"

# release the holds
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# fill and supplies
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect

# changes against the start
set added 0
set resized 0
set moved 0
foreach inst [changed $start] {
  set name [$inst getName]
  if {![llength [signal_nets $inst]]} continue
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco changes: $added added, $resized resized, $moved moved"

# results
# Written as the flow's fill stage, so that the flow's finishing steps
# write the database, DEF, netlist and GDS of this variant.
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
step "written to $results"
