# OUTLINE
# The chip's compact L polygon: 3,496 sites of 0.48 um by 444 rows of 3.78 um, with the notch corner at site 1,748
# and row 222. The core is the L inset by SLC_MARGIN_ROWS rows at the horizontal edges and SLC_MARGIN_SITES sites at
# the vertical ones, the notch's edges included, so that the rows stay on the die's track grid. Revision D has no
# margin and its core fills the die. The synthesized cells and the macros are only reported against the core's area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width 1678.08
set height 1678.32
set notch_x 839.04
set notch_y 839.16

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc l_polygon {x0 y0 x1 y1 notch_x notch_y} {
  lmap value [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1] { format %.2f $value }
}

# MARGIN
source [file join [file dirname [info script]] plan.tcl]
set site [slc_site]
set rows [expr {[info exists ::env(SLC_MARGIN_ROWS)] ? $::env(SLC_MARGIN_ROWS) : 0}]
set sites [expr {[info exists ::env(SLC_MARGIN_SITES)] ? $::env(SLC_MARGIN_SITES) : 0}]
set margin_y [expr {$rows * double([$site getHeight]) / $dbu}]
set margin_x [expr {$sites * double([$site getWidth]) / $dbu}]
set die [l_polygon 0 0 $width $height $notch_x $notch_y]
set core [l_polygon $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}]]
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core

set core_width [expr {$width - 2 * $margin_x}]
set core_area [expr {$core_width * ($notch_y - 2 * $margin_y) + ($notch_x - 2 * $margin_x) * ($height - $notch_y)}]
puts [format "slc outline: cells %.0f um2, macros %.0f um2, L core %.0f um2, bounding box %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {$width * $height}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "slc margin: %d rows (%.2f um) at the horizontal edges, %d sites (%.2f um) at the vertical edges" \
  $rows $margin_y $sites $margin_x]
puts "slc die polygon: $die"
puts "slc core polygon: $core"
