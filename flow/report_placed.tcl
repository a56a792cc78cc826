# PLACED TIMING
# Ideal clocks, with the wires of the placement. Setup is worst at the slow corner and hold at the fast one.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/placed_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 950 "placed timing: WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"

# MACRO PATHS
# Worst setup slack into and out of each SRAM: the address, control and write data paths, and the read paths to
# their registers.
set macro_report [open $::env(REPORTS_DIR)/placed_macro_paths.rpt w]
puts $macro_report [format "%-28s %-34s %9s %9s" macro cell "in (ns)" "out (ns)"]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set inputs [get_pins -quiet "$name/A_ADDR* $name/A_DIN* $name/A_BM* $name/A_MEN $name/A_WEN $name/A_REN"]
  set outputs [get_pins -quiet "$name/A_DOUT*"]
  set slack_in [get_property [lindex [find_timing_paths -to $inputs -path_delay max] 0] slack]
  set slack_out [get_property [lindex [find_timing_paths -from $outputs -path_delay max] 0] slack]
  puts $macro_report [format "%-28s %-34s %9.3f %9.3f" $name [[$inst getMaster] getName] $slack_in $slack_out]
}
close $macro_report
