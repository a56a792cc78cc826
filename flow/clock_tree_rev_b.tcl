source [file join [file dirname [info script]] gate_placement.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
