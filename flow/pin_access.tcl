# PIN ACCESS
# The router's access points for every pin of the placed design, with the pins that have none. The database is
# not written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
pin_access
