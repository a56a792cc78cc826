# CLOCK GATES AT THEIR FLOPS
# The placer sees a clock gate through its enable and the unbuffered clock net, and leaves it up to 500 um from the
# flops it drives. Each gate moves to the median of its sinks before the tree is built, so that its gated branch is
# short and the tree starts it where the flops are.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 972 "clock gate [$inst getName] drives nothing"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    utl::error FLW 973 "clock gate [$inst getName] has no sinks"
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double($units)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
check_placement -verbose
utl::info FLW 974 "clock gates: $moved moved to the median of their sinks, [format %.0f $distance] um in all"
