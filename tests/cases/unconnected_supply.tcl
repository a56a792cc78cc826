# Deliberately bad input for flow/supplies.tcl: the floorplan with the lock map's VDD! taken off its net. The
# supply check must stop on it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {512x64 512x16 256x48 256x16} {
  read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(FLOORPLAN_DEF)

set broken 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    [$inst findITerm VDD!] disconnect
    incr broken
  }
}
if {$broken != 1} {
  error "the floorplan has $broken lock map macros, not 1"
}
source flow/supplies.tcl
