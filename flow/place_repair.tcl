# SETUP REPAIR
# Placement without timing leaves long nets on small drivers. Setup is repaired here, on the placement's wires,
# and hold waits for the clock tree, where the macro branch sets the hold at the macro inputs.
estimate_parasitics -placement
# The wire limit's buffers give the setup repair more to take out, and it took out the buffers of two data ports,
# so the port nets are kept from the repairs until detailed routing, as in revision D.
if {[info exists ::env(SLC_MAX_WIRE_LENGTH)] && $::env(SLC_MAX_WIRE_LENGTH) ne ""} {
  source [file join [file dirname [info script]] port_buffers.tcl]
  repair_design -max_wire_length $::env(SLC_MAX_WIRE_LENGTH)
}
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] report_placed.tcl]
