#!/usr/bin/env tclsh
# usage: tclsh flow/sram_views.tcl build/flow/views

set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit [file join $env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set out [lindex $argv 0]
file mkdir $out

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Writes only on a change, so that the flow does not take an unchanged view
# for a new one.
proc spill {path text} {
  if {[file exists $path] && [slurp $path] eq $text} {
    return
  }
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# lef: antenna gate area on every input pin
# The kit's LEF states no antenna values, so nets into the macro would pass
# check_antennas and still break the rule in the GDS.
set lines {}
set inputs 0
set pin ""
foreach line [split [slurp [file join $kit lef $macro.lef]] \n] {
  lappend lines $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
    lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
    incr inputs
    set pin ""
  } elseif {[regexp {^\s*DIRECTION} $line]} {
    set pin ""
  }
}
if {$inputs != 59} {
  error "expected 59 input pins in $macro.lef, found $inputs"
}
spill [file join $out $macro.lef] [join $lines \n]

# liberty: no 0.04 ns max_transition on address and mask pins
# No standard cell meets that limit, and repair_design stops on it at the slow
# corner (RSZ-0090). The SDC sets the limit for these pins instead.
set lib [slurp [file join $kit lib ${macro}_TT_1p8V_25C.lib]]
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $lib {} lib]
if {$removed != 3} {
  error "expected 3 max_transition limits in the $macro Liberty view, removed $removed"
}
spill [file join $out ${macro}_TT_1p8V_25C.lib] $lib
puts "sram views: $inputs input pins with antenna area, $removed slew limits removed, in $out"
