# NOTCH CORNER
# The floorplan cuts the half row below the notch at the north arm's edge, so the Metal1 rail between that row and
# the arm's lowest row ends there. A Metal1 jog that the router put into the empty half row east of the cut ended
# within 0.18 um of the rail's end (rule M1.b, revision C's first sign-off), so Metal1 is kept out of the first
# 2 um of the empty half row. The box is added after the global route, which it would otherwise change everywhere
# (rev-c-3), so that only the detailed routes beside the corner see it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMax]]
}
set rows [lsort -integer -decreasing -index 0 $rows]

# The top row lies in the north arm, and the arm's rows end at its edge down to the cut half row.
set x_edge [lindex $rows 0 2]
set y_low [lindex $rows 0 0]
set y_high [lindex $rows 0 1]
foreach row $rows {
  lassign $row row_low row_high row_end
  if {$row_end == $x_edge && $row_high == $y_low} {
    set y_low $row_low
    set y_high $row_high
  } elseif {$row_high <= $y_low - ($y_high - $y_low)} {
    break
  }
}
if {$y_low == [lindex $rows 0 0]} {
  utl::error FLW 941 "notch corner: no row ends at the north arm's edge below the top row"
}
set metal1 [[ord::get_db_tech] findLayer Metal1]
odb::dbObstruction_create $block $metal1 $x_edge $y_low [expr {$x_edge + 2 * $units}] $y_high
utl::info FLW 942 [format "notch corner: Metal1 kept out of %.2f to %.2f um, %.2f to %.2f um" \
  [expr {double($x_edge) / $units}] [expr {double($x_edge) / $units + 2}] [expr {double($y_low) / $units}] \
  [expr {double($y_high) / $units}]]
