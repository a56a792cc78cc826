# LONG PATHS
# Worst setup at slow of the paths that the compact outline stretches, with the Manhattan length of their wires
# from pin to pin. A placed stage is timed with ideal clocks on the placement's wires, a routed one with the tree
# propagated and sign-off's parasitics at slow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LONG_STAGE).odb $::env(LONG_SDC).sdc
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(LONG_SPEF)]} {
  set ::clock_tree_built 1
  source $::env(SLC_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(LONG_SPEF)
  set wires "routed, $::env(LONG_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc macro_named {role} {
  set names {D0 u_bank.u_data0.u_sram D1 u_bank.u_data1.u_sram D2 u_bank.u_data2.u_sram D3 u_bank.u_data3.u_sram
    C0 u_bank.u_check0.u_sram C1 u_bank.u_check1.u_sram L u_lockmap.u_map.u_sram}
  dict get $names $role
}

# Read registers of a macro: the flops that its outputs drive.
proc read_registers {role} {
  set inst [[ord::get_db_block] findInst [macro_named $role]]
  set names {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} { lappend names [[$load getInst] getName] }
    }
  }
  if {![llength $names]} { utl::error FLW 972 "long paths: no read registers at $role" }
  get_cells $names
}

proc path_length {path} {
  set length 0.0
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
      set box [$term getBBox]
      set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set xy [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
    }
    if {$last ne ""} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
    }
    set last $xy
  }
  expr {$length / $::dbu}
}

set report [open $::env(LONG_REPORT) w]
puts $report "stage $::env(LONG_STAGE), setup at slow, $wires"
puts $report [format "%-44s %9s %11s  %s" path "slack (ns)" "length (um)" endpoint]
proc long_path {report name args} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow {*}$args] 0]
  if {$path eq ""} {
    utl::error FLW 970 "long paths: no path for $name"
  }
  puts $report [format "%-44s %9.3f %11.0f  %s" $name [get_property $path slack] [path_length $path] \
    [get_full_name [get_property $path endpoint]]]
}

# D3 READ DATA
set r_register [get_cells u_rbuf.s_axi_rdata*]
long_path $report "D3 read register to the R register" -from [read_registers D3] -to $r_register
long_path $report "D0 read register to the R register" -from [read_registers D0] -to $r_register
long_path $report "D3 read register, any endpoint" -from [read_registers D3]

# MAP TO ADDRESS
# The way that the lock map gives selects the macro, so the path ends at its address and enables.
proc macro_inputs {role} {
  set name [macro_named $role]
  get_pins "$name/A_ADDR* $name/A_MEN $name/A_WEN $name/A_REN"
}
long_path $report "L read register to D3" -from [read_registers L] -to [macro_inputs D3]
long_path $report "L read register to D0" -from [read_registers L] -to [macro_inputs D0]

# GRANT
foreach role {D0 D1 D2 D3 C0 C1} {
  long_path $report "grant to $role enable" -from [get_cells u_arb.*] -to [get_pins [macro_named $role]/A_MEN]
}

# AR CLASSIFICATION
long_path $report "AR classification" -from [get_ports s_axi_araddr*]
close $report
utl::info FLW 971 "long paths of $::env(LONG_STAGE) written"
