# Revision D: revision B's RTL, kit, clock gates, corners and hooks in the chip's compact L outline, with its own
# outline, macro plan, pins and keep-outs. The grid, scan stitching and clock tree are revision B's scripts, which
# lay themselves out over the new outline.
include $(dir $(DESIGN_CONFIG))config_rev_b.mk

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(SLC_FLOW)/floorplan_rev_d.tcl
export MACRO_PLACEMENT_TCL = $(SLC_FLOW)/macros_rev_d.tcl
export PRE_IO_PLACEMENT_TCL = $(SLC_FLOW)/pins_rev_d.tcl
export TAPCELL_TCL = $(SLC_FLOW)/keepouts_rev_d.tcl

# PLACEMENT
# The cells fill about half of the free rows, and at revision B's target density of 0.60 the placer spread them over
# nearly all of them, which made the wires 12% longer than revision B's and its clock tree 0.9 mW dearer (rev-d-1).
# At 0.75 the logic packs as in revision B (rev-d-2).
export PLACE_DENSITY = 0.75

# CLOCK TREE
# The tree above the clock gates costs revision D its power goal, so each of its cells is tried one size smaller
# after the tree is built, within the macro lead's bounds. The skew ECO on the routed design brings the clk flop
# spread back into its window, so the sizes may widen it by 0.02 ns. A tree that starts with its latest macro lead
# at the bound leaves no cell on the flops' side free to shrink, since each one makes the flops later, so the lead
# may reach the specification's 0.80 ns, which the routed clock report checks. The skew ECO holds the flops to its
# 0.19 ns window whatever spread the tree leaves, so a tree that starts tighter than 0.16 ns may still widen to 0.18 ns.
# The same slew limit holds the skew ECO's sizes.
export POST_CTS_TCL = $(SLC_FLOW)/clock_power.tcl
export SLC_CLOCK_SLEW_MAX ?= 0.15
export SLC_CLOCK_SPREAD_ALLOWANCE ?= 0.02
export SLC_CLOCK_SPREAD_FLOOR ?= 0.18
export SLC_MACRO_LEAD_MIN = 0.62
export SLC_MACRO_LEAD_MAX ?= 0.80

# CLOCK SKEW AND ROUTED REPAIR
# As for revision C, on the routed design: the window is for the late arrivals at slow, 1.05 times the nominal ones,
# so 0.19 ns holds the flops to 0.181 ns against the 0.20 ns bound. Revision B's timing repair on the extracted wires
# follows.
export POST_DENSITY_FILL_TCL = $(SLC_FLOW)/post_fill_rev_d.tcl
export SLC_SKEW_WINDOW = 0.19
export SLC_SKEW_ROUNDS = 60

# DETAILED ROUTE
# The half row below the notch is cut at the north arm's edge as in revision C, and the port nets are released from
# the placement repair's hold.
export PRE_DETAIL_ROUTE_TCL = $(SLC_FLOW)/route_ports.tcl

$(SLC_RESULTS)/2_1_floorplan.odb: $(SLC_FLOW)/floorplan_rev_d.tcl $(SLC_FLOW)/config_rev_d.mk
$(SLC_RESULTS)/2_2_floorplan_macro.odb: $(SLC_FLOW)/macros_rev_d.tcl
$(SLC_RESULTS)/2_3_floorplan_tapcell.odb: $(SLC_FLOW)/keepouts_rev_d.tcl
$(SLC_RESULTS)/3_2_place_iop.odb: $(SLC_FLOW)/pins_rev_d.tcl
$(SLC_RESULTS)/4_1_cts.odb: $(SLC_FLOW)/clock_power.tcl
$(SLC_RESULTS)/5_2_route.odb: $(SLC_FLOW)/route_ports.tcl $(SLC_FLOW)/route_notch.tcl
$(SLC_RESULTS)/6_1_fill.odb: $(SLC_FLOW)/post_fill_rev_d.tcl $(SLC_FLOW)/clock_skew.tcl
