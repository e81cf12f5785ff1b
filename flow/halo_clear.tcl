# cells in halos
# Timing-driven global placement leaves some of its repair buffers over the
# SRAMs and in their halos. Each is moved just outside the nearest edge of
# the blocked area, so that legalization has a short way to go.
set block [ord::get_db_block]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# The halos of a pair's two macros touch, so a cell is moved to the nearest
# edge that lies outside every halo.
proc inside_keepout {keepouts x y} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $keepout
    }
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set x [expr {[$box xMin] + $width / 2}]
  set y [expr {[$box yMin] + $height / 2}]
  set keepout [inside_keepout $keepouts $x $y]
  if {$keepout eq ""} continue
  lassign $keepout x0 y0 x1 y1
  set moves [list [list [expr {$x - $x0}] [expr {$x0 - $width}] [$box yMin]] \
                  [list [expr {$x1 - $x}] $x1 [$box yMin]] \
                  [list [expr {$y - $y0}] [$box xMin] [expr {$y0 - $height}]] \
                  [list [expr {$y1 - $y}] [$box xMin] $y1]]
  set moves [lsort -integer -index 0 $moves]
  set chosen [lindex $moves 0]
  foreach move $moves {
    lassign $move - new_x new_y
    if {[inside_keepout $keepouts [expr {$new_x + $width / 2}] [expr {$new_y + $height / 2}]] eq ""} {
      set chosen $move
      break
    }
  }
  lassign $chosen distance new_x new_y
  $inst setLocation $new_x $new_y
  incr moved
}
puts "cells in halos: $moved moved out"
