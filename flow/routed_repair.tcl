# ROUTED TIMING REPAIR
# The repairs of the flow work from estimated wires at each corner's RC. A few long nets of the final route come out
# slower than that, and after the clock sizes and the skew ECO of the compact outline some paths into the SRAMs fell
# short at slow. The routed design is extracted at each corner's RC, as sign-off does, the paths short of the margin
# are repaired once, and only the nets whose pins change lose their wires and are routed again. The repair keeps every
# cell in place and every buffer, so that the port buffers and the clock tree stay as they are.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/routed_repair.rpt w]

# Each signal net's pins, with their cells' masters and places
proc slc_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
proc slc_signal_nets {block} {
  lmap net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set net
  }
}

# PARASITICS
remove_fillers
set_propagated_clock [all_clocks]
set corner_spef {}
foreach {corner rules} [list slow $::env(SLC_RCX_MAX) fast $::env(SLC_RCX_MIN)] {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/6_1_routed_$corner.spef
  lappend corner_spef $corner $::env(RESULTS_DIR)/6_1_routed_$corner.spef
}
foreach {corner spef} $corner_spef {
  read_spef -corner $corner $spef
}
puts $report [format "before: setup %.3f ns, hold %.3f ns (extracted)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# REPAIR
set start_pins [dict create]
foreach net [slc_signal_nets $block] {
  dict set start_pins [$net getName] [slc_net_pins $net]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental
repair_design -slew_margin $::env(SLC_ROUTED_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SLC_ROUTED_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal -skip_cell_moves
repair_timing -hold -hold_margin $::env(SLC_ROUTED_HOLD_MARGIN)
puts $report [format "repaired: setup %.3f ns, hold %.3f ns (extracted, changed nets estimated)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# PLACEMENT
# Cells that are where and what they were are locked, so that only new and resized cells move.
set held {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $start_cells $name]
      && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts $report "cells added or resized: $changed"

set rerouted 0
foreach net [slc_signal_nets $block] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [slc_net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets routed again: $rerouted"

# ROUTING
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/routed_repair_drc.rpt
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
    utl::error FLW 993 "routed repair: routing report $drc_report not understood"
  }
}
puts $report "detailed route: $markers markers, antenna rounds $antenna_rounds"
if {$markers > 0} {
  utl::error FLW 992 "routed repair: $markers routing markers, see $drc_report"
}

# FILL
filler_placement $::env(SLC_FILL_CELLS)
source [file join [file dirname [info script]] decap_fill.tcl]
global_connect
check_placement -verbose
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
