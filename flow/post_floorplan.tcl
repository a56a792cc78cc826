# EARLY HOLD CELLS
# The stock repair at the floorplan also pads hold, on the unplaced netlist with ideal clocks, and its delay cells
# can land on paths that are long once placed. Hold waits for the clock tree, where the macro branch sets the hold
# at the macro inputs, so these cells go again.
set block [ord::get_db_block]
set padding [lmap inst [$block getInsts] {
  expr {[string match sg13g2_dlygate* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $padding]} {
  remove_buffers {*}$padding
}
utl::info FLW 903 "early hold cells removed: [llength $padding]"

# NOTCH ROW
# The grid generator draws no Metal1 rail along the notch's edge east of the north arm, so the top row of the south
# part would get its upper rail only from its own cells' pins, fed from 900 um away. That row stops at the arm's
# east edge instead.
set die [$block getDieArea]
set notch_x [expr {[$die xMin] + [$die dx] / 2}]
set notch_y [expr {[$die yMin] + [$die dy] / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y || [$box xMax] <= $notch_x} continue
  set site [$row getSite]
  set sites [expr {($notch_x - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
  }
  utl::info FLW 904 "row $name cut at the notch to $sites sites"
}

source [file join [file dirname [info script]] scan_swap.tcl]
