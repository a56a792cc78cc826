# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the flops, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
source $::env(SLC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, then hold at both corners. The hold repair's new cells are counted for the record.
repair_timing_helper -setup
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper -hold
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr hold_cells [[$inst getMaster] getName]
  }
}
set count [tcl::mathop::+ 0 {*}[dict values $hold_cells]]
set report [open $::env(REPORTS_DIR)/cts_hold_cells.rpt w]
puts $report "hold cells added after the tree: $count"
dict for {master number} $hold_cells {
  puts $report [format "%-24s %6d" $master $number]
}
close $report
utl::info FLW 967 "hold cells added after the tree: $count"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
source [file join [file dirname [info script]] report_clock.tcl]
slc_report_clocks $::env(REPORTS_DIR)/cts_clocks.rpt
source [file join [file dirname [info script]] report_timing.tcl]
slc_report_timing $::env(REPORTS_DIR)/cts_timing.rpt
