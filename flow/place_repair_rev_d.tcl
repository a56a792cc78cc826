source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] place_repair_rev_b.tcl]
