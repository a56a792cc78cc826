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

source [file join [file dirname [info script]] scan_swap.tcl]
