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

# DETAILED ROUTE
# The half row below the notch is cut at the north arm's edge as in revision C.
export PRE_DETAIL_ROUTE_TCL = $(SLC_FLOW)/route_notch.tcl

$(SLC_RESULTS)/2_1_floorplan.odb: $(SLC_FLOW)/floorplan_rev_d.tcl $(SLC_FLOW)/config_rev_d.mk
$(SLC_RESULTS)/2_2_floorplan_macro.odb: $(SLC_FLOW)/macros_rev_d.tcl
$(SLC_RESULTS)/2_3_floorplan_tapcell.odb: $(SLC_FLOW)/keepouts_rev_d.tcl
$(SLC_RESULTS)/3_2_place_iop.odb: $(SLC_FLOW)/pins_rev_d.tcl
$(SLC_RESULTS)/5_2_route.odb: $(SLC_FLOW)/route_notch.tcl
