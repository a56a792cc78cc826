# ROUTED DESIGN
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]

# PINS
# The writer's own obstructions cover the notch, which is the safety island's, and TopMetal2, which is the chip's.
# Its pins, with their antenna figures, are kept and the obstructions are drawn again below.
write_abstract_lef $::env(HANDOFF_DRAFT)
set file [open $::env(HANDOFF_DRAFT)]
set draft [read $file]
close $file
set cut [string first "\n  OBS\n" $draft]
if {$cut < 0} {
  utl::error FLW 990 "abstract: no OBS section in $::env(HANDOFF_DRAFT)"
}
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 991 "abstract: the die starts at ([$die xMin], [$die yMin]), not at the origin"
}
if {![regexp {SIZE (\S+) BY (\S+) ;} $draft -> lef_width lef_height]
    || abs($lef_width - $width) > 1e-6 || abs($lef_height - $height) > 1e-6} {
  utl::error FLW 992 "abstract: the draft's size does not match the die of $width by $height um"
}

# RECTANGLE ARITHMETIC
# Boxes are {xMin yMin xMax yMax} in database units.
proc outline_boxes {points} {
  set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set count [llength $points]
  set boxes {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] x0 y0
      lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend boxes [list $left $low $right $high]
    }
  }
  return $boxes
}

proc subtract {boxes hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend result $box
      continue
    }
    if {$hy0 > $y0} { lappend result [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend result [list $x0 $hy1 $x1 $y1] }
    set ylow [expr {max($y0, $hy0)}]
    set yhigh [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend result [list $x0 $ylow $hx0 $yhigh] }
    if {$hx1 < $x1} { lappend result [list $hx1 $ylow $x1 $yhigh] }
  }
  return $result
}

# A pin box stretched to the nearest edge of the outline that faces one of its sides.
proc to_edge {box points} {
  lassign $box x0 y0 x1 y1
  set best {}
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] ax ay
    lassign [lindex $points [expr {($i + 1) % $count}]] bx by
    if {$ay == $by && min($ax, $bx) < $x1 && max($ax, $bx) > $x0} {
      if {$ay >= $y1} { lappend best [list [expr {$ay - $y1}] [list $x0 $y0 $x1 $ay]] }
      if {$ay <= $y0} { lappend best [list [expr {$y0 - $ay}] [list $x0 $ay $x1 $y1]] }
    } elseif {$ax == $bx && min($ay, $by) < $y1 && max($ay, $by) > $y0} {
      if {$ax >= $x1} { lappend best [list [expr {$ax - $x1}] [list $x0 $y0 $ax $y1]] }
      if {$ax <= $x0} { lappend best [list [expr {$x0 - $ax}] [list $ax $y0 $x1 $y1]] }
    }
  }
  lindex [lsort -integer -index 0 $best] 0 1
}

# OBSTRUCTED LAYERS
# Every routing layer from Metal1 up to the supply pins' layer is obstructed over the L. TopMetal2 stays free.
set supply_layer ""
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set supply_layer [[$box getTechLayer] getName]
      }
    }
  }
}
if {$supply_layer eq ""} {
  utl::error FLW 993 "abstract: VDD and VSS have no pins"
}
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend layers [$layer getName]
  if {[$layer getName] eq $supply_layer} break
}

# PIN ACCESS
# Each pin is cut out of its layer's obstruction with the layer's spacing round it, and so is the way from the pin to
# the nearest edge. The notch pins end 0.3 um short of the notch edge, and without that way the chip could not reach
# them. The supply straps are reached from TopMetal2 through TopVia2 and are cut out the same way.
set holes {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach part [list $shape [to_edge $shape $outline]] {
        lassign $part x0 y0 x1 y1
        dict lappend holes [$layer getName] \
          [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
      }
    }
  }
}

# OBSTRUCTIONS
set shell [outline_boxes $outline]
set lines {}
lappend lines "  OBS" "    LAYER OVERLAP ;"
lappend lines "      POLYGON [join [lmap point $outline { format {%.3f %.3f} \
  [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}] }]] ;"
foreach layer $layers {
  set boxes $shell
  if {[dict exists $holes $layer]} {
    foreach hole [dict get $holes $layer] {
      set boxes [subtract $boxes $hole]
    }
  }
  lappend lines "    LAYER $layer ;"
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    lappend lines "      RECT [join [lmap value $box { format %.3f [expr {double($value) / $dbu}] }]] ;"
  }
  utl::info FLW 994 "abstract: $layer obstructed by [llength $boxes] rectangles"
}
lappend lines "  END" "END [$block getName]" "" "END LIBRARY"

set file [open $::env(HANDOFF_LEF) w]
puts $file [string range $draft 0 [expr {$cut - 1}]]
puts -nonewline $file [join $lines "\n"]
close $file
utl::info FLW 995 [format "abstract: %s, %.3f by %.3f um, obstructions on %s" $::env(HANDOFF_LEF) $width $height $layers]
