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

# REFERENCE PINS
# The pin that each clock's port delays count from in this session. The signed-off SDC keeps the helper's words for
# this corner in the variables that it set from at_mean_arrival, and the hand-off SDC names its pins in the delays.
set file [open $::env(SLACK_SDC)]
set text [read $file]
close $file
set references {}
if {[info exists ::env(SLACK_TREE_BUILT)]} {
  foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      utl::error FLW 982 "slack table: at_mean_arrival $clock gave no reference pin ($words)"
    }
    set pin [lindex $words $at+1]
    dict set references [list $clock [get_full_name $pin]] $pin
  }
} else {
  foreach {words clock variable} [regexp -all -inline -- {-clock\s+(\w+)\s+-reference_pin\s+\$(\w+)} $text] {
    set pin [set ::$variable]
    dict set references [list $clock [get_full_name $pin]] $pin
  }
}
if {![dict size $references]} {
  utl::error FLW 983 "slack table: $::env(SLACK_SDC) gives no port delay a reference pin"
}

# SLACK TABLE
# The worst setup and hold slack of the design, then of the paths through each port, then each reference pin with
# its early and late clock arrival.
set file [open $::env(SLACK_TABLE) w]
puts $file "design [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]"
foreach port [get_ports *] {
  puts $file "[list [get_full_name $port]] [get_property $port slack_max] [get_property $port slack_min]"
}
dict for {reference pin} $references {
  lassign $reference clock name
  set line "reference $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  puts $file $line
  utl::info FLW 984 "slack table: $line"
}
close $file
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
