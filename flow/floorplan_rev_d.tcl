# OUTLINE
# Revision D's die and core are the L polygon that the chip gives: 3,496 sites of 0.48 um by 444 rows of 3.78 um,
# with the notch corner at site 1,748 and row 222. The grid has no ring, so the core fills the die. The synthesized
# cells and the macros are only reported against the L's area.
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
set outline [lmap value [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] {
  format %.2f $value
}]
set ::env(DIE_AREA) $outline
set ::env(CORE_AREA) $outline

set core_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "slc outline: cells %.0f um2, macros %.0f um2, L core %.0f um2, bounding box %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {$width * $height}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts "slc die and core polygon: $outline"
