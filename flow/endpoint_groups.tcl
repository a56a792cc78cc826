# FAILING ENDPOINTS BY GROUP
# Setup at slow of one stage's database, with every endpoint below ENDPOINT_MARGIN counted in one of four groups:
# into a macro, out of a macro, into a clock gate enable, and register to register. Paths from or to a port are
# counted apart. A placed stage is timed with ideal clocks on the placement's wires at sign-off's RC; a routed one
# with the tree propagated and the parasitics that sign-off extracted at slow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENDPOINT_STAGE).odb $::env(ENDPOINT_SDC).sdc
source $::env(LAYER_PARASITICS_FILE)

if {[info exists ::env(ENDPOINT_SPEF)]} {
  set ::clock_tree_built 1
  source $::env(SLC_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(ENDPOINT_SPEF)
  set wires "routed, $::env(ENDPOINT_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

set margin [expr {[info exists ::env(ENDPOINT_MARGIN)] ? $::env(ENDPOINT_MARGIN) : 0.0}]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]

proc slc_pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match sg13g2_slgcp* [$master getName]]} {
    return gate
  }
  return cell
}

# GROUPS
set groups {into_macro out_of_macro gate_enable register port}
foreach group $groups {
  dict set count $group 0
  dict set worst $group ""
  dict set first $group ""
}
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_kind [slc_pin_kind $end]
  set start_kind [slc_pin_kind $start]
  if {$end_kind eq "macro"} {
    set group into_macro
  } elseif {$start_kind eq "macro"} {
    set group out_of_macro
  } elseif {$end_kind eq "gate"} {
    set group gate_enable
  } elseif {$end_kind eq "port" || $start_kind eq "port"} {
    set group port
  } else {
    set group register
  }
  dict incr count $group
  if {[dict get $first $group] eq ""} {
    dict set first $group $path
    dict set worst $group [get_property $path slack]
  }
}

set report [open $::env(ENDPOINT_REPORT) w]
puts $report "stage $::env(ENDPOINT_STAGE), setup at slow, $wires, endpoints with slack below $margin ns"
puts $report [format "%-14s %8s %10s  %s" group endpoints "worst (ns)" "worst endpoint"]
foreach group $groups {
  set path [dict get $first $group]
  if {$path eq ""} {
    puts $report [format "%-14s %8d %10s" $group 0 -]
  } else {
    puts $report [format "%-14s %8d %10.3f  %s" $group [dict get $count $group] [dict get $worst $group] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# AR CLASSIFICATION
set classification [lindex [find_timing_paths -path_delay max -scenes slow -from [get_ports s_axi_araddr*]] 0]
puts $report [format "AR classification from s_axi_araddr: %.3f ns to %s" [get_property $classification slack] \
  [get_full_name [get_property $classification endpoint]]]
close $report

# WORST PATH OF EACH GROUP
foreach group $groups {
  set path [dict get $first $group]
  if {$path eq ""} {
    continue
  }
  report_checks -path_delay max -scenes slow -through [get_property $path endpoint] \
    -from [get_property $path startpoint] -fields {slew capacitance fanout} -digits 3 >> $::env(ENDPOINT_REPORT)
}
report_checks -path_delay max -scenes slow -from [get_ports s_axi_araddr*] -fields {slew capacitance fanout} \
  -digits 3 >> $::env(ENDPOINT_REPORT)
utl::info FLW 940 "endpoint groups of $::env(ENDPOINT_STAGE): [dict get $count into_macro] into macros,\
 [dict get $count out_of_macro] out of macros, [dict get $count gate_enable] gate enables,\
 [dict get $count register] register, [dict get $count port] port"
