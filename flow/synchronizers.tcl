namespace eval tsi {
  # instance paths of the synchronizer wrappers, from the hierarchical netlist
  proc synchronizer_paths {netlist top} {
    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    set children {}
    set current ""
    foreach line [split $text \n] {
      if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
        set current $name
        dict set children $current {}
      } elseif {$current ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type inst]} {
        dict lappend children $current [list $type $inst]
      }
    }
    set found {}
    set pending [list [list $top ""]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry module path
      foreach child [dict get $children $module] {
        lassign $child type inst
        if {![dict exists $children $type]} continue
        set child_path [expr {$path eq "" ? $inst : "$path/$inst"}]
        if {[regexp {^tsi_(reset_)?sync(\$|$)} $type]} {
          lappend found $child_path
        }
        lappend pending [list $type $child_path]
      }
    }
    return $found
  }

  proc plain_name {name} {
    return [string map {\\ ""} $name]
  }

  # flops of each synchronizer, each first stage followed by its later stages
  proc synchronizer_groups {block netlist top} {
    set groups {}
    foreach path [synchronizer_paths $netlist $top] {
      set members {}
      foreach inst [$block getInsts] {
        if {[string first "$path/" [plain_name [$inst getName]]] == 0 && [[$inst getMaster] isSequential]} {
          lappend members $inst
        }
      }
      set by_output {}
      foreach inst $members {
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
          dict set by_output [[$q getNet] getName] $inst
        }
      }
      set ordered {}
      foreach inst $members {
        set d [[$inst findITerm D] getNet]
        if {$d ne "NULL" && [dict exists $by_output [$d getName]]} continue
        set stage $inst
        while {$stage ne ""} {
          lappend ordered $stage
          set next ""
          set q [[$stage findITerm Q] getNet]
          foreach other $members {
            if {$other ni $ordered && [[$other findITerm D] getNet] eq $q} {
              set next $other
            }
          }
          set stage $next
        }
      }
      if {[llength $ordered] != [llength $members]} {
        error "cannot order the stages of synchronizer $path"
      }
      if {[llength $ordered]} {
        lappend groups $ordered
      }
    }
    return $groups
  }
}
