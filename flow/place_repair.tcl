# SETUP REPAIR
# Placement without timing leaves long nets on small drivers. Setup is repaired here, on the placement's wires,
# and hold waits for the clock tree, where the macro branch sets the hold at the macro inputs.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] report_placed.tcl]
