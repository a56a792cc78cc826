# OUTLINE
# The core is a square of side S without its north-east quarter, so 0.75 S^2 holds the synthesized cells and the
# macros at the starting utilization. The synthesized area is the one loaded here, before scan and repair.
source [file join [file dirname [info script]] plan.tcl]
set utilization 0.52
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set side [expr {sqrt(($cell_area + $macro_area) / $utilization / 0.75)}]

# FROZEN OUTLINE
# The outline was fixed at RTL freeze from that synthesis (428,189 um2 of cells, S = 1,818.03 um), with the height
# rounded up to two rows so that the notch lies on a row boundary and the width to a pair of sites. A later netlist
# keeps it, and the side it would ask for is only printed. The grid has no ring, so the core fills the die.
set width 1822.08
set height 1821.96
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set outline [lmap value [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height] {
  format %.2f $value
}]
set ::env(DIE_AREA) $outline
set ::env(CORE_AREA) $outline

set core_area [expr {0.75 * $width * $height}]
puts [format "slc outline: cells %.0f um2, macros %.0f um2, S asked %.2f um, core %.2f x %.2f um, %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area $side $width $height $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts "slc die and core polygon: $outline"
