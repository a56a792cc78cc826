# LIBRARIES OF ONE CORNER
set corner $::env(CLOCK_CORNER)
set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $views $corner]} {
  utl::error FLW 980 "clock report: no corner $corner, only [dict keys $views]"
}
lassign [dict get $views $corner] cell_view sram_view
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist}

# The ECO'd design is timed with the updated kit's cells, which CLOCK_CELL_DIR and CLOCK_LEF_DIR name.
set cell_dir $kit/sg13g2_stdcell/lib
if {[info exists ::env(CLOCK_CELL_DIR)]} {
  set cell_dir $::env(CLOCK_CELL_DIR)
}
set lef_dir $platform/lef
if {[info exists ::env(CLOCK_LEF_DIR)]} {
  set lef_dir $::env(CLOCK_LEF_DIR)
}

define_corners $corner
read_liberty -corner $corner $cell_dir/$cell_view.lib
foreach macro $macros {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_view.lib
}

# ROUTED DESIGN
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)
read_spef -corner $corner $::env(ROUTED_SPEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
# Tie cells and unread SRAM outputs have no wire in the SPEF. A clock net without one would be timed as ideal wire.
set failures {}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set clock_unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend failures "unannotated driver $name not found"
  } elseif {[sta::is_clock $pin]} {
    lappend failures "clock driver $name has no parasitics"
    incr clock_unannotated
  }
  incr unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] || $found != $unannotated} {
  lappend failures "parasitic annotation report not understood"
}

# ARRIVALS
source [file join [file dirname [info script]] .. flow report_clock.tcl]
set gate_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "name == CLK"]
set figures {}
foreach clock {clk hclk} {
  set times {flop {} gate {} macro {}}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set group [expr {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "flop"}]
    set time [slc_clock_arrival $pin $clock $corner]
    if {$time eq ""} {
      utl::error FLW 981 "clock report: no arrival of $clock at [get_full_name $pin]"
    }
    dict lappend times $group $time
  }
  # A gate's own clock pin is no register pin, and shows the clock it belongs to in its arrival.
  foreach pin $gate_clocks {
    set time [slc_clock_arrival $pin $clock $corner]
    if {$time ne ""} {
      dict lappend times gate $time
    }
  }
  dict for {group values} $times {
    if {[llength $values]} {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      dict set figures $clock $group [list [llength $values] $low \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
  }
}

# TREE TARGETS
# The tree was built for a skew of at most 0.3 ns at the flops of each clock, and for the SRAM clock pins 0.7 ns
# ahead of the clk flops' mean at slow, held within 0.1 ns of that. Below 0.6 ns the macro data and mask pins need
# hold padding by the hundreds, and above 0.8 ns a path into C0 or C1, which loses 0.95 times the lead plus 0.1 ns,
# keeps under 0.09 ns of its 0.95 ns of ideal-clock setup slack. At fast the branch delays are about half, so there
# the lead only has to stay positive. Revision C holds its clk flops to CLOCK_SKEW_BOUND, 0.15 ns.
set skew_bound 0.3
if {[info exists ::env(CLOCK_SKEW_BOUND)]} {
  set skew_bound $::env(CLOCK_SKEW_BOUND)
}
set lead_target 0.7
set lead_tolerance 0.1
foreach {clock group} {clk flop clk gate clk macro hclk flop hclk gate} {
  if {![dict exists $figures $clock $group]} {
    lappend failures "no $group clock pins of $clock found"
  }
}
if {[dict exists $figures clk macro] && [lindex [dict get $figures clk macro] 0] != 9} {
  lappend failures "[lindex [dict get $figures clk macro] 0] SRAM clock pins on clk, not 9"
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "extraction: $unannotated drivers without parasitics, $clock_unannotated of them on a clock net"
puts $out [format "%-6s %-5s %-6s %6s %8s %8s %8s %8s" clock corner group pins min mean max spread]
dict for {clock groups} $figures {
  dict for {group values} $groups {
    lassign $values count low mean high spread
    puts $out [format "%-6s %-5s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $group $count $low $mean $high $spread]
  }
  if {[dict exists $groups flop]} {
    set skew [lindex [dict get $groups flop] 4]
    puts $out [format "%-6s %-5s flop skew %.3f ns (target: at most %.2f ns), insertion delay %.3f ns" \
      $clock $corner $skew $skew_bound [lindex [dict get $groups flop] 2]]
    if {$skew > $skew_bound} {
      lappend failures [format "%s flop skew %.3f ns at %s, over %.2f ns" $clock $skew $corner $skew_bound]
    }
  }
}
if {[dict exists $figures clk flop] && [dict exists $figures clk macro]} {
  set lead [expr {[lindex [dict get $figures clk flop] 2] - [lindex [dict get $figures clk macro] 2]}]
  if {$corner eq "slow"} {
    puts $out [format "clk    %-5s SRAM branch ahead of the flops' mean by %.3f ns (target: %.1f +- %.1f ns)" \
      $corner $lead $lead_target $lead_tolerance]
    if {abs($lead - $lead_target) > $lead_tolerance} {
      lappend failures [format "SRAM branch %.3f ns ahead at slow, not %.1f +- %.1f ns" $lead $lead_target $lead_tolerance]
    }
  } else {
    puts $out [format "clk    %-5s SRAM branch ahead of the flops' mean by %.3f ns (target: ahead)" $corner $lead]
    if {$lead <= 0} {
      lappend failures [format "SRAM branch %.3f ns behind the flops at %s" [expr {-$lead}] $corner]
    }
  }
}
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out "CLOCK REPORT $corner [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $out

set text [open $::env(CLOCK_REPORT)]
puts [read $text]
close $text
if {[llength $failures]} {
  exit 1
}
