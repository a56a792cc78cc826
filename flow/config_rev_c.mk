# Revision C: revision B's floorplan, pins, grid, clock gates and hooks on the updated kit, timed at 7.407 ns.
include $(dir $(DESIGN_CONFIG))config_rev_b.mk

# CONSTRAINTS
export SDC_FILE = $(SLC_ROOT)/constraints/slc_rev_c_func.sdc

$(SLC_RESULTS)/2_1_floorplan.odb: $(SLC_FLOW)/config_rev_c.mk

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(SLC_FLOW)/route_notch.tcl

$(SLC_RESULTS)/5_2_route.odb: $(SLC_FLOW)/route_notch.tcl
