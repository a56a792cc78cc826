# AFTER THE DENSITY FILL
# The clock skew ECO first, then one timing repair on the extracted wires.
source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]
