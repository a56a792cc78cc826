# TIMING REPORT
# Setup at the slow corner, hold at both, the limits, the worst paths into and out of each SRAM, and the
# path from the lock map's read registers to D1 and D3. The map's bits reach those macros' enables, not their
# address, which comes from the request, so every input pin of the two counts.
proc slc_report_timing {file} {
  set report [open $file w]
  set setup [sta::format_time [sta::worst_slack_cmd max] 3]
  set hold [sta::format_time [sta::worst_slack_cmd min] 3]
  puts $report "setup WNS $setup ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns (slow)"
  puts $report "hold WNS $hold ns, TNS [sta::format_time [sta::total_negative_slack_cmd min] 3] ns (slow and fast)"
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $file
  report_checks -path_delay max -scenes slow -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $file
  foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $file
  }
  report_checks -path_delay min -group_path_count 2 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  # MACRO PATHS
  set report [open $file a]
  puts $report "\nworst setup slack into and out of each SRAM (ns)"
  puts $report [format "%-28s %-34s %9s %9s" macro cell "in" "out"]
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $cell]
    set inputs [get_pins -quiet "$name/A_ADDR* $name/A_DIN* $name/A_BM* $name/A_MEN $name/A_WEN $name/A_REN"]
    set outputs [get_pins -quiet "$name/A_DOUT*"]
    set slack_in [get_property [lindex [find_timing_paths -to $inputs -path_delay max] 0] slack]
    set slack_out [get_property [lindex [find_timing_paths -from $outputs -path_delay max] 0] slack]
    puts $report [format "%-28s %-34s %9.3f %9.3f" $name [get_property $cell ref_name] $slack_in $slack_out]
  }

  # MAP TO ADDRESS
  set readers {}
  foreach pin [get_pins u_lockmap.u_map.u_sram/A_DOUT*] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend readers [get_cells -of_objects $load]
    }
  }
  set bank_inputs {}
  foreach bank {u_bank.u_data1.u_sram u_bank.u_data3.u_sram} {
    lappend bank_inputs {*}[get_pins "$bank/A_ADDR* $bank/A_DIN* $bank/A_BM* $bank/A_MEN $bank/A_WEN $bank/A_REN"]
  }
  set path [lindex [find_timing_paths -from $readers -to $bank_inputs -path_delay max] 0]
  if {$path eq ""} {
    close $report
    utl::error FLW 975 "timing report: no path from the lock map's read registers to D1 and D3"
  }
  puts $report [format "\nmap to bank: %d read registers, worst setup slack %.3f ns, at %s" \
    [llength $readers] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  close $report
  report_checks -from $readers -to $bank_inputs -path_delay max -scenes slow -fields {capacitance fanout} -digits 3 >> $file
  utl::info FLW 976 [format "timing: setup WNS %s ns, hold WNS %s ns, map to bank %.3f ns" $setup $hold \
    [get_property $path slack]]
}
