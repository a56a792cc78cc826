# MACRO BRANCH
# The nine SRAMs take their clock SLC_MACRO_LEAD ahead of the flops. Their read paths gain that time and their
# input hold asks fewer buffers. The lead is set as a negative latency on the macro clock pins, which the tree
# builder turns into a branch of its own and then removes, so the pins are timed as built.
set lead $::env(SLC_MACRO_LEAD)
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_clocks [get_pins -of_objects $macros -filter "name == A_CLK"]
if {[llength $macro_clocks] != 9} {
  utl::error FLW 965 "macro branch: [llength $macro_clocks] SRAM clock pins found, not 9"
}
set_clock_latency -$lead $macro_clocks
utl::info FLW 966 "macro branch: 9 SRAM clock pins set $lead ns ahead of the flops"
