# The stock detailed placement reads the platform's RC settings again, so the corners' RC is set once more.
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] place_repair.tcl]
