# Revision C: revision B's floorplan, pins, grid, clock gates and hooks on the updated kit, timed at 7.407 ns.
include $(dir $(DESIGN_CONFIG))config_rev_b.mk

# CONSTRAINTS
export SDC_FILE = $(SLC_ROOT)/constraints/slc_rev_c_func.sdc

$(SLC_RESULTS)/2_1_floorplan.odb: $(SLC_FLOW)/config_rev_c.mk

# PLACEMENT REPAIR
# At 7.407 ns the read bus from D2's read registers to SEC-DED fell 0.213 ns short at sign-off without the frozen
# design's wire limit, so revision C buffers nets longer than 600 um as the frozen design does.
export SLC_MAX_WIRE_LENGTH = 600

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(SLC_FLOW)/route_ports.tcl

$(SLC_RESULTS)/5_2_route.odb: $(SLC_FLOW)/route_ports.tcl $(SLC_FLOW)/route_notch.tcl

# CLOCK SKEW
# The window is for the late arrivals at slow, 1.05 times the nominal ones, so 0.14 ns holds the flops to 0.133 ns.
export POST_DENSITY_FILL_TCL = $(SLC_FLOW)/clock_skew.tcl
export SLC_SKEW_WINDOW = 0.14
export SLC_SKEW_ROUNDS = 60
export SLC_FILL_CELLS = $(FILL_CELLS)

$(SLC_RESULTS)/6_1_fill.odb: $(SLC_FLOW)/clock_skew.tcl $(SLC_FLOW)/decap_fill.tcl $(SLC_FLOW)/routing_layers.tcl
