# DESIGN AND UPDATED KIT
source [file join [file dirname [info script]] settings.tcl]
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The database keeps the layers' capacitance from the frozen design's LEF, so the updated figures are set on it.
proc read_lef_capacitance {path} {
  set found {}
  set layer ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {CPERSQDIST\s+(\S+)\s*;} $line -> value]} {
      dict set found $layer area $value
    } elseif {$layer ne "" && [regexp {EDGECAPACITANCE\s+(\S+)\s*;} $line -> value]} {
      dict set found $layer edge $value
    }
  }
  close $file
  return $found
}
dict for {name figures} [read_lef_capacitance $::env(ECO_TECH_LEF)] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 901 "layer $name of the updated LEF is not in the database"
  }
  if {[dict exists $figures area]} {
    $layer setCapacitance [dict get $figures area]
  }
  if {[dict exists $figures edge]} {
    $layer setEdgeCapacitance [dict get $figures edge]
  }
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
set banned [split [string trim [read [open $::env(ECO_BANNED)]]] "\n"]
foreach cell $banned {
  if {[get_lib_cells -quiet */$cell] ne ""} {
    utl::error FLW 902 "banned cell $cell is still in the updated Liberty"
  }
  if {![dict exists $::eco_swaps $cell] && ![dict exists $::eco_splits $cell] && $cell ni $::eco_removals} {
    utl::error FLW 903 "banned cell $cell has no replacement in eco/settings.tcl"
  }
}
set_dont_use [get_lib_cells [lmap cell $::eco_dont_use { string cat */ $cell }]]

# CONSTRAINTS
# As in the flow's repair after the tree: scan_en stays free, so that shift paths are repaired too, and the port
# budgets count from the built tree.
set ::env(SLC_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_SET_RC)
# The incremental global route takes the floorplan's layer cuts.
source [file join $::env(ECO_FLOW) routing_layers.tcl]

# STARTING POINT
# Each signal net's pins, with their cells' masters and places, so that the nets whose pins change can have their
# wires taken off before the router's incremental pass.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
proc signal_nets {block} {
  lmap net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set net
  }
}
set start_pins [dict create]
foreach net [signal_nets $block] {
  dict set start_pins [$net getName] [net_pins $net]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc count_banned {block banned} {
  set counts [dict create]
  foreach cell $banned {
    dict set counts $cell 0
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
      dict incr counts $master
    }
  }
  return $counts
}
set report [open $::env(ECO_REPORT) w]
puts $report "banned instances before: [count_banned $block $banned]"

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
puts $report "before: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns (global route)"

# BANNED CELLS
set swapped 0
set split 0
set port_buffers 0
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} continue
  set name [$inst getName]
  if {[dict exists $::eco_swaps $master]} {
    replace_cell $name [dict get $::eco_swaps $master]
    incr swapped
  } elseif {[dict exists $::eco_splits $master]} {
    lassign [dict get $::eco_splits $master] and_cell nand_cell

    # The input with the least setup slack stays one gate from the output.
    set inputs {}
    foreach pin {A B C D} {
      set slack [get_property [get_pins $name/$pin] slack_max]
      lappend inputs [list $pin [get_full_name [get_nets -of_objects [get_pins $name/$pin]]] $slack]
    }
    set inputs [lsort -real -index 2 $inputs]
    set output [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
    set location [$inst getLocation]
    delete_instance $name
    make_net ${name}_and_x
    make_instance ${name}_and [get_lib_cells */$and_cell]
    make_instance ${name}_nand [get_lib_cells */$nand_cell]
    foreach input [lrange $inputs 1 end] pin {A B C} {
      connect_pin [lindex $input 1] ${name}_and/$pin
    }
    connect_pin ${name}_and_x ${name}_and/X
    connect_pin [lindex $inputs 0 1] ${name}_nand/A
    connect_pin ${name}_and_x ${name}_nand/B
    connect_pin $output ${name}_nand/Y
    foreach part {and nand} {
      set new [$block findInst ${name}_$part]
      $new setLocation {*}$location
      $new setPlacementStatus PLACED
    }
    incr split
  } elseif {[get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name/A]]] ne ""} {
    # A delay cell that is a port's input buffer becomes a buffer, so that the port still meets a buffer first.
    replace_cell $name $::eco_port_buffer
    incr port_buffers
  } else {
    lappend removed $name
  }
}
# The updated Liberty no longer knows the delay cells, so the repair can't take them out as buffers. Each one's
# loads move to its input net.
foreach name $removed {
  set input [get_full_name [get_nets -of_objects [get_pins $name/A]]]
  set output [get_nets -of_objects [get_pins $name/X]]
  if {[get_ports -quiet -of_objects $output] ne ""} {
    utl::error FLW 904 "delay cell $name drives a port"
  }
  set output_name [get_full_name $output]
  delete_instance $name
  foreach pin [get_pins -quiet -of_objects [get_nets $output_name]] {
    disconnect_pin $output_name $pin
    connect_pin $input $pin
  }
  delete_net $output_name
}
puts $report "swapped $swapped, split $split, removed [llength $removed], port delay cells made buffers $port_buffers"
puts $report "banned instances after: [count_banned $block $banned]"

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $::eco_hold_margin
puts $report "repaired: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns (global route)"

# PLACEMENT
# Cells that are where and what they were are locked, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets with changed pins: $rerouted"
global_route -end_incremental
repair_antennas
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
  -output_drc $::env(ECO_DRC_REPORT)]
detailed_route {*}$route_options
set round 1
while {[check_antennas] && $round < $::eco_antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_options
  incr round
}
puts $report "antenna rounds: $round, nets still over: [check_antennas]"

# REPAIR ON THE ROUTED WIRES
# The repair above works from the global route's wires at the kit's own RC. On the read bus into SEC-DED that
# estimate read more than half a nanosecond better than sign-off's extraction at maximum RC. So the routed design is
# extracted at each corner's RC, as sign-off does, the paths still short of the margin are repaired once more, and
# only the nets whose pins change lose their wires and are routed again. The repair keeps every cell in place and
# every buffer, so that the port buffers and the clock tree stay as they are.
set corner_spef {}
foreach {corner rules} [list slow $::env(ECO_RCX_MAX) fast $::env(ECO_RCX_MIN)] {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_WORK)/routed_$corner.spef
  lappend corner_spef $corner $::env(ECO_WORK)/routed_$corner.spef
}
foreach {corner spef} $corner_spef {
  read_spef -corner $corner $spef
}
puts $report "routed: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns (extracted)"

set routed_pins [dict create]
foreach net [signal_nets $block] {
  dict set routed_pins [$net getName] [net_pins $net]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin $::eco_routed_slew_margin

# The repair only warns where a weak gate drives an SRAM input over a long wire, and sign-off found one such input
# 0.01 ns over the macros' slew limit of 0.595 ns. Each macro input still slower than the bound gets a buffer of its
# own near the pin.
set macro_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
  if {[sta::is_clock $pin] || [get_property $pin slew_max] <= $::eco_macro_slew} continue
  insert_buffer -buffer_cell $::eco_macro_buffer -load_pins [get_full_name $pin]
  incr macro_buffers
}
puts $report "routed repair: SRAM inputs given a buffer: $macro_buffers"
repair_timing -setup -setup_margin $::eco_routed_setup_margin -skip_last_gasp -skip_buffer_removal -skip_cell_moves
repair_timing -hold -hold_margin $::eco_hold_margin
puts $report "routed repair: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns (extracted, changed nets estimated)"

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $routed_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "routed repair: nets with changed pins: $rerouted"
global_route -end_incremental
repair_antennas
detailed_route {*}$route_options
set round 1
while {[check_antennas] && $round < $::eco_antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_options
  incr round
}
puts $report "routed repair: antenna rounds: $round, nets still over: [check_antennas]"

# FILL
filler_placement $::eco_fill_cells
source [file join $::env(ECO_FLOW) decap_fill.tcl]
global_connect
check_placement -verbose

write_db $::env(ECO_ODB)
close $report
