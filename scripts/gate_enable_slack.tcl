# ROUTED NETLIST AT SLOW WITH MAXIMUM RC
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $::env(GATE_TECH_LEF)
read_lef $::env(GATE_CELL_LEF)
foreach macro $::env(GATE_MACROS) {
  read_lef $sram/lef/$macro.lef
}
read_liberty $::env(GATE_CELL_LIB)
foreach macro $::env(GATE_MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(GATE_NETLIST)
link_design slc
read_spef $::env(GATE_SPEF)
unset -nocomplain ::env(SLC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)

# CLOCK GATE ENABLES
# The gate's clock arrives ahead of its flops', so its enable has less time than a flop's data would.
set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] -filter "name == GATE"]
if {[llength $pins] == 0} {
  puts "GATE ENABLES FAIL: no clock gate enable pin found"
  exit 1
}
set worst ""
foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name [get_property $path endpoint]]]
  }
}
if {$worst eq ""} {
  puts "GATE ENABLES FAIL: no timed path ends at a clock gate enable"
  exit 1
}
puts [format "clock gate enables: %d, worst setup at slow %+.3f ns at %s" [llength $pins] {*}$worst]
