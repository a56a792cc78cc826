# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, OpenROAD gives the fast view the slow
# corner's clock-to-output, which hides hold misses at the top. The extracted capacitance is scaled as sign-off
# scales it, by 1.12 for max RC at slow and 0.88 for min RC at fast.
set corner $::env(HANDOFF_CORNER)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.0}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $views $corner]} {
  utl::error FLW 996 "timing view: no corner $corner, only [dict keys $views]"
}
lassign [dict get $views $corner] cell_view sram_view capacitance
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners $corner
read_liberty $platform/lib/$cell_view.lib
foreach macro $::env(HANDOFF_MACROS) {
  read_liberty $sram_lib/${macro}_$sram_view.lib
}

# ROUTED DESIGN
read_db $::env(HANDOFF_ODB)

# EXTRACTION RULES
# The platform's rules hold one model. Each table row is distance, coupling, ground capacitance and resistance,
# and both capacitances are scaled; the resistance tables stay as they are.
set rules [file join $::env(HANDOFF_WORK) rules_$corner.rules]
set source [open $platform/IHP_rcx_patterns.rules]
set target [open $rules w]
set scaled 0
while {[gets $source line] >= 0} {
  if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
    set scaled [expr {$table ne "RESOVER"}]
  } elseif {$scaled && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line distance coupling ground resistance
    set line [list $distance [expr {$coupling * $capacitance}] [expr {$ground * $capacitance}] $resistance]
  }
  puts $target $line
}
close $source
close $target

# PARASITICS
extract_parasitics -ext_model_file $rules
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The port budgets are read once the tree is built and the wires are known, so that they count from the mean
# arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name slc_$corner $::env(HANDOFF_LIB)
