# GLOBAL ROUTE REPORTS
# Timing on the global routes after their repair, the clock arrivals and the antenna check, before detailed routing
# starts.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] report_clock.tcl]
slc_report_clocks $::env(REPORTS_DIR)/grt_clocks.rpt
source [file join [file dirname [info script]] report_timing.tcl]
slc_report_timing $::env(REPORTS_DIR)/grt_timing.rpt
