# CLOCK SKEW ECO
# The tree builder balances the gated branches against the free ones only roughly, and the routed clock wires add
# delay that its estimates don't see, so the clk flops' arrivals are evened out here on the routed design, at the
# slow corner with the flow's own extraction. Tree buffers and inverters near the latest and earliest flops are
# resized one at a time, each time taking the size that most reduces the arrivals outside the target window, until
# no change helps. Only the resized cells move, and only their nets are routed again. The window applies to the late
# arrivals at slow, which are the nominal ones times the late derate.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/clock_skew.rpt w]
set window $::env(SLC_SKEW_WINDOW)

# PARASITICS
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_skew.spef
read_spef $::env(RESULTS_DIR)/6_1_skew.spef

# CLOCK PINS
# Flops only: the SRAM branch keeps its lead, so no cell on a path to a macro's clock pin is resized.
set flops {}
set macro_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macro_pins $pin
  } else {
    lappend flops $pin
  }
}
set families {
  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

proc slc_tree_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc slc_tree_family {cell families} {
  set master [get_property $cell ref_name]
  foreach family $families {
    if {$master in $family} {
      return $family
    }
  }
  return ""
}

# The tree cells on a clock pin's path, from the pin up, as far as the given depth. The path goes on through a
# clock gate to the tree above it.
proc slc_tree_path {pin depth families} {
  set cells {}
  set cell [slc_tree_driver $pin]
  while {$cell ne "" && [llength $cells] < $depth} {
    if {[slc_tree_family $cell $families] ne ""} {
      lappend cells [get_full_name $cell]
      set input [get_pins -of_objects $cell -filter "direction == input"]
    } elseif {[string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
      set input [get_pins -of_objects $cell -filter "name == CLK"]
    } else {
      break
    }
    set cell [slc_tree_driver $input]
  }
  return $cells
}

# A level that sets a clock slew limit at slow (SLC_CLOCK_SLEW_MAX) keeps every size change within it: a leaf driver
# taken down to the smallest size for its arrival can leave its eight flops with more slew than sign-off allows.
set slew_limit ""
if {[info exists ::env(SLC_CLOCK_SLEW_MAX)]} {
  set slew_limit $::env(SLC_CLOCK_SLEW_MAX)
}

proc slc_cell_slew {cell} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

set fixed {}
foreach pin $macro_pins {
  lappend fixed {*}[slc_tree_path $pin 100 $families]
}

# ARRIVALS
proc slc_late_arrivals {flops} {
  lmap pin $flops {get_property $pin arrival_max_rise}
}

proc slc_window_cost {arrivals low high} {
  set cost 0.0
  foreach time $arrivals {
    if {$time > $high} {
      set cost [expr {$cost + ($time - $high) ** 2}]
    } elseif {$time < $low} {
      set cost [expr {$cost + ($low - $time) ** 2}]
    }
  }
  return $cost
}

# The window's place: the lowest cost on a 1 ps grid.
proc slc_window_low {arrivals window} {
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [expr {[tcl::mathfunc::max {*}$arrivals] - $window}]
  set best_low $first
  set best_cost ""
  for {set low $first} {$low <= $last} {set low [expr {$low + 0.001}]} {
    set cost [slc_window_cost $arrivals $low [expr {$low + $window}]]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_low $low
    }
  }
  return $best_low
}

proc slc_spread {arrivals} {
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

set arrivals [slc_late_arrivals $flops]
set start_spread [slc_spread $arrivals]
puts $report [format "clk flops: %d, late arrival spread at slow %.4f ns, window %.4f ns" [llength $flops] \
  $start_spread $window]
puts $report [format "before: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# RESIZING
set start_masters [dict create]
for {set round 1} {$round <= $::env(SLC_SKEW_ROUNDS)} {incr round} {
  # The window follows the arrivals, so that a side that no size reaches leaves the work to the other.
  set low [slc_window_low $arrivals $window]
  set high [expr {$low + $window}]
  set cost [slc_window_cost $arrivals $low $high]
  if {$cost == 0} {
    break
  }

  # Candidates: the path cells of the flops furthest outside the window on either side.
  set outside {}
  foreach pin $flops time $arrivals {
    if {$time > $high} {
      lappend outside [list $pin [expr {$time - $high}]]
    } elseif {$time < $low} {
      lappend outside [list $pin [expr {$low - $time}]]
    }
  }
  set candidates {}
  foreach entry [lrange [lsort -real -decreasing -index 1 $outside] 0 79] {
    foreach cell [slc_tree_path [lindex $entry 0] 5 $families] {
      if {$cell ni $candidates && $cell ni $fixed} {
        lappend candidates $cell
      }
    }
  }

  set best ""
  set best_cost $cost
  foreach cell $candidates {
    set master [get_property [get_cells $cell] ref_name]
    set family [slc_tree_family [get_cells $cell] $families]
    set index [lsearch -exact $family $master]
    set slew_before [slc_cell_slew $cell]
    foreach step {-2 -1 1 2} {
      set size [expr {$index + $step}]
      if {$size < 0 || $size >= [llength $family]} continue
      replace_cell $cell [lindex $family $size]
      if {$slew_limit ne ""} {
        set slew [slc_cell_slew $cell]
        if {$slew > $slew_limit && $slew > $slew_before} {
          replace_cell $cell $master
          continue
        }
      }
      set trial [slc_window_cost [slc_late_arrivals $flops] $low $high]
      if {$trial < $best_cost - 1e-7} {
        set best_cost $trial
        set best [list $cell $master [lindex $family $size]]
      }
      replace_cell $cell $master
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best cell master size
  replace_cell $cell $size
  if {![dict exists $start_masters $cell]} {
    dict set start_masters $cell $master
  }
  set arrivals [slc_late_arrivals $flops]
  puts $report [format "round %d: %s %s to %s, window from %.4f ns, spread %.4f ns" $round $cell $master $size \
    $low [slc_spread $arrivals]]
}
set resized [dict keys [dict filter $start_masters script {cell master} {
  expr {[get_property [get_cells $cell] ref_name] ne $master}
}]]
puts $report [format "after: %d cells resized, late arrival spread at slow %.4f ns" [llength $resized] \
  [slc_spread $arrivals]]
puts $report [format "after: setup %.3f ns, hold %.3f ns (before placement and routing)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# PLACEMENT
# Fill and decaps come out, the resized cells are legalised with every other cell locked, and the nets on their
# pins lose their wires.
remove_fillers
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $resized} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted {}
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $rerouted} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
}
puts $report "nets routed again: [llength $rerouted]"

# ROUTING
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/clock_skew_drc.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
set antenna_rounds 1
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
  incr antenna_rounds
}
set markers 0
if {[file exists $drc_report]} {
  set drc_text [read [open $drc_report]]
  set markers [regexp -all -line {^\s*violation type:} $drc_text]
  if {$markers == 0 && [string trim $drc_text] ne ""} {
    utl::error FLW 991 "clock skew ECO: routing report $drc_report not understood"
  }
}
puts $report "detailed route: $markers markers, antenna rounds $antenna_rounds"
if {$markers > 0} {
  utl::error FLW 990 "clock skew ECO: $markers routing markers, see $drc_report"
}

# FILL
filler_placement $::env(SLC_FILL_CELLS)
source [file join [file dirname [info script]] decap_fill.tcl]
global_connect
check_placement -verbose
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
