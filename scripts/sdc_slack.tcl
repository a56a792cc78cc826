# NETLIST AND PARASITICS OF ONE CORNER
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set sram_view [dict get $sram_views $::env(SLACK_CORNER)]
read_lef $::env(SLACK_TECH_LEF)
read_lef $::env(SLACK_CELL_LEF)
foreach macro $::env(SLACK_MACROS) {
  read_lef $sram/lef/$macro.lef
}
read_liberty $::env(SLACK_CELL_LIB)
foreach macro $::env(SLACK_MACROS) {
  read_liberty $sram/lib/${macro}_$sram_view.lib
}
read_verilog $::env(SLACK_NETLIST)
link_design slc
read_spef $::env(SLACK_SPEF)

# CONSTRAINTS
# The signed-off SDC needs the tree marked as built, as sign-off reads it. The hand-off SDC is read as it stands.
unset -nocomplain ::env(SLC_SCAN_FREE)
if {[info exists ::env(SLACK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SLACK_SDC)

# SLACK TABLE
# The worst setup and hold slack of the design, then of the paths through each port.
set file [open $::env(SLACK_TABLE) w]
puts $file "design [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]"
foreach port [get_ports *] {
  puts $file "[list [get_full_name $port]] [get_property $port slack_max] [get_property $port slack_min]"
}
close $file
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
