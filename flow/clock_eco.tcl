# clock balance on the routed database
# A leaf inverter with a light load can run ahead of the rest of the tree
# and set the skew alone. Each inverter named in TSI_CLOCK_RESIZE (pairs of
# instance and cell) takes the weaker inverter given with it, in place,
# and only its two nets are routed again. The ECO revision starts from this
# database, so both revisions keep the same clock cells.
if {[llength $::env(TSI_CLOCK_RESIZE)] == 0} {
  return
}
set_thread_count $::env(TSI_ROUTE_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]

source [file join $::env(TSI_FLOW) route_layers.tcl]
foreach layer {met1 met2 met3 met4} adjustment $::env(TSI_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set nets {}
foreach {name cell} $::env(TSI_CLOCK_RESIZE) {
  set inst [$block findInst $name]
  set master [$db findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "clock balance: no instance $name or no cell $cell"
  }
  set old [[$inst getMaster] getName]
  if {![string match *__clkinv_* $old] || ![string match *__clkinv_* $cell]} {
    error "clock balance: $name ($old) and $cell must both be clock inverters"
  }
  if {$old ne $cell} {
    # the tree's cells are held with dont_touch, and stay held
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
      error "clock balance: $name cannot take $cell"
    }
    $inst setDoNotTouch $held
    puts "clock balance: $name from $old to $cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
}

# the sites that a narrower cell frees
filler_placement $::env(TSI_FILL_CELLS)
global_connect
check_placement -verbose

foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::env(TSI_DETAILED_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/6_clock_drc.rpt
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "clock balance: [$net getName] has no wires after its route"
  }
}
puts "clock balance: [llength $nets] clock nets routed again"
