# CLOCK BUFFER SIZES
# The tree builder sizes each buffer for its slew aim at the registers, which leaves 16x and 8x cells driving one to
# five pins over short wires, and these cells carry most of the tree's power. Each buffer and inverter of the tree is
# tried one size smaller and kept there when the clk flops' spread, the macro branch's lead and the slew that the
# cell drives stay within their bounds. The flops' spread may grow by its allowance, or up to its floor where the tree
# starts tighter than that. The repair after the tree then runs as for every level.
set ::clock_tree_built 1
source $::env(SLC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set smaller {
  sg13g2_buf_16 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_4
  sg13g2_inv_16 sg13g2_inv_8
  sg13g2_inv_8 sg13g2_inv_4
}
set slew_limit $::env(SLC_CLOCK_SLEW_MAX)
set lead_low $::env(SLC_MACRO_LEAD_MIN)
set lead_high $::env(SLC_MACRO_LEAD_MAX)

set flop_pins {}
set macro_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    lappend macro_pins $pin
  } elseif {![string match sg13g2_*lgcp* $master]} {
    lappend flop_pins $pin
  }
}
set fabric_pins [lmap pin [all_registers -clock hclk -clock_pins] {
  if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set pin
}]

# Spread of the flops of each clock and lead of the macro branch, from the late arrivals at the slow corner
proc slc_spread {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}
proc slc_clock_shape {flop_pins macro_pins fabric_pins} {
  set flops [lmap pin $flop_pins { get_property $pin arrival_max_rise }]
  set macros [lmap pin $macro_pins { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set spread [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
  set lead [expr {$mean - [tcl::mathfunc::max {*}$macros]}]
  set late_lead [expr {$mean - [tcl::mathfunc::min {*}$macros]}]
  list $spread $lead $late_lead [slc_spread $fabric_pins]
}

lassign [slc_clock_shape $flop_pins $macro_pins $fabric_pins] spread_start lead_start late_lead_start fabric_start
set spread_limit [expr {max($spread_start + $::env(SLC_CLOCK_SPREAD_ALLOWANCE), $::env(SLC_CLOCK_SPREAD_FLOOR))}]
set lead_low [expr {min($lead_low, $lead_start)}]
set lead_high [expr {max($lead_high, $late_lead_start)}]
utl::info FLW 972 [format "clock sizes: clk flop spread %.3f ns, macro lead %.3f to %.3f ns before" \
  $spread_start $lead_start $late_lead_start]

# Every tree cell whose output drives clock pins, the largest first
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $smaller $master]} continue
  regexp {_(\d+)$} $master -> size
  lappend candidates [list $name $master $size]
}
set candidates [lsort -integer -index 2 -decreasing $candidates]

set kept 0
set tried 0
foreach candidate $candidates {
  lassign $candidate name master size
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  incr tried
  replace_cell $name [dict get $smaller $master]
  lassign [slc_clock_shape $flop_pins $macro_pins $fabric_pins] spread lead late_lead fabric
  set slew [get_property $output slew_max]
  if {$spread <= $spread_limit && $fabric <= $fabric_start && $lead >= $lead_low && $late_lead <= $lead_high
      && $slew <= $slew_limit} {
    incr kept
  } else {
    replace_cell $name $master
  }
}

estimate_parasitics -placement
lassign [slc_clock_shape $flop_pins $macro_pins $fabric_pins] spread lead late_lead fabric
utl::info FLW 973 [format "clock sizes: %d of %d tree cells one size smaller, clk flop spread %.3f ns, macro lead %.3f to %.3f ns after" \
  $kept $tried $spread $lead $late_lead]
set report [open $::env(REPORTS_DIR)/cts_clock_sizes.rpt w]
puts $report [format "tree cells one size smaller: %d of %d" $kept $tried]
puts $report [format "clk flop spread at slow: %.3f ns before, %.3f ns after" $spread_start $spread]
puts $report [format "hclk flop spread at slow: %.3f ns before, %.3f ns after" $fabric_start $fabric]
puts $report [format "macro lead at slow: %.3f to %.3f ns before, %.3f to %.3f ns after" \
  $lead_start $late_lead_start $lead $late_lead]
close $report

source [file join [file dirname [info script]] cts_repair.tcl]
