# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, OpenROAD gives the fast view the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $sram_views $corner]} {
  utl::error FLW 999 "timing view: no corner $corner, only [dict keys $sram_views]"
}
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners $corner
read_liberty $::env(HANDOFF_CELL_LIB)
foreach macro $::env(HANDOFF_MACROS) {
  read_liberty $sram_lib/${macro}_[dict get $sram_views $corner].lib
}

# ROUTED DESIGN
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
read_sdc $::env(HANDOFF_SDC)

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
