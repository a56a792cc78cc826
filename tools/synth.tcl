# Arguments: netlist, stages folder, QUEUE_DEPTH (or "default" for the RTL's own), SDC, then the RTL files.
lassign $argv netlist stages depth sdc
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

set_thread_count 8

# LIBRARIES
# The cells come first, since the first file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# CELL CHOICE
# Flops are mapped to the Q-only reset flop alone, so that every one has the scan twin sg13g2_sdfrbpq of the same
# footprint after the floorplan. Latches, three-state drivers, scan flops and the clock gates stay out of the logic.
set_dont_use {
  sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that sign-off can pair it with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
if {$depth eq "default"} {
  read_rtl -top slc {*}$sources
} else {
  read_rtl -top slc -parameter QUEUE_DEPTH=$depth {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
write_netlist $netlist

report_cell_usage -flat
report_design_area
report_checks -path_count 5
report_wns
report_tns
