# The fill step writes its database before this hook runs, so the decaps are written again here.
source [file join [file dirname [info script]] decap_fill.tcl]
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
