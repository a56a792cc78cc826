# SETUP REPAIR
# Placement without timing leaves long nets on small drivers. Setup is repaired here, on the placement's wires,
# and hold waits for the clock tree, where the macro branch sets the hold at the macro inputs.
estimate_parasitics -placement
# The setup repair takes the buffers of data ports out where that shortens a path. It took out two behind the wire
# limit's buffers, and in revision B, which has no wire limit, it mapped s_axi_bready's buffer into a nor2b
# (settings-1). The port nets are kept from the repairs until detailed routing at every level.
source [file join [file dirname [info script]] port_buffers.tcl]
if {[info exists ::env(SLC_MAX_WIRE_LENGTH)] && $::env(SLC_MAX_WIRE_LENGTH) ne ""} {
  repair_design -max_wire_length $::env(SLC_MAX_WIRE_LENGTH)
}
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] report_placed.tcl]
