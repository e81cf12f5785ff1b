# run by 'make flow-checks' on the database in FLOW_CHECK_DB
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(TSI_FLOW) geometry.tcl]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# constraints that match nothing
# Every mode's SDC is read in turn, and any warning or error it raises
# fails the check.
set ::clock_tree_built 0
foreach sdc [list [file join $::env(TSI_ROOT) constraints tsi_shift.sdc] [file join $::env(TSI_ROOT) constraints tsi_func.sdc] $::env(SDC_FILE)] {
  sta::redirect_string_begin
  set error [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  if {$error} {
    fail "[file tail $sdc]: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {WARNING|ERROR|not found|no match} $line]} {
      fail "[file tail $sdc]: $line"
    }
  }
}

# unconstrained endpoints, in the flow's constraints, read last
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set text [sta::redirect_string_end]
foreach line [split [string trim $text] \n] {
  if {$line ne ""} {
    fail "check_setup: $line"
  }
}

# macros: inside the core, on the manufacturing grid, turned for their row, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [tsi::srams $block] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set slot [tsi::slot $name]
  set wanted [tsi::wanted_orientation $block $slot]
  if {[$inst getOrient] ne $wanted} {
    fail "macro $name has orientation [$inst getOrient], wanted $wanted in the [tsi::stack_of $slot] of the ring"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every supply pin on VDD or VSS, and both grids whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 5} {
  fail "[expr {$loose - 5}] more supply pins unconnected"
}
# Cells are not on rows before legalization, so the grid is checked for
# its own connectivity and the SRAMs only.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "flow checks: [llength $failures] failures"
  exit 1
}
puts "flow checks: constraints, endpoints, macros and supplies clean"
