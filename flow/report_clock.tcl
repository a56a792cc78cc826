# CLOCK ARRIVALS
# Latency at every clock pin of clk and hclk at each corner, the mean of early and late, in three groups: flops,
# clock gates and macros. Skew is the spread over the flops of one clock, insertion delay their mean, and the lead
# is how far the macro branch runs ahead of that mean.
proc slc_clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2}
}

proc slc_report_clocks {file} {
  set out [open $file w]
  puts $out [format "%-6s %-5s %-6s %6s %8s %8s %8s %8s" clock corner group pins "min" "mean" "max" "spread"]
  set summary {}
  foreach clock {clk hclk} {
    foreach scene {slow fast} {
      set times {flop {} gate {} macro {}}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match RM_IHPSG13_* $master]} {
          set group macro
        } elseif {[string match sg13g2_*lgcp* $master]} {
          set group gate
        } else {
          set group flop
        }
        set time [slc_clock_arrival $pin $clock $scene]
        if {$time eq ""} {
          utl::error FLW 970 "clock report: no arrival of $clock at [get_full_name $pin] at $scene"
        }
        dict lappend times $group $time
      }
      dict for {group values} $times {
        if {![llength $values]} continue
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set summary $clock $scene $group $mean
        puts $out [format "%-6s %-5s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $scene $group [llength $values] \
          $low $mean $high [expr {$high - $low}]]
      }
      if {[dict exists $summary $clock $scene macro]} {
        set lead [expr {[dict get $summary $clock $scene flop] - [dict get $summary $clock $scene macro]}]
        puts $out [format "%-6s %-5s macro branch ahead of the flops' mean by %.3f ns" $clock $scene $lead]
        utl::info FLW 971 [format "clock %s at %s: macro branch %.3f ns ahead of the flops" $clock $scene $lead]
      }
    }
  }
  close $out
}
