# Revision B: the same floorplan, pins, grid and hooks as release 1.0 on the updated kit, with the clock gates
# placed at their flops before the tree and every estimate at the sign-off's RC of each corner.
include $(dir $(DESIGN_CONFIG))config.mk

# UPDATED KIT
SLC_KIT ?= $(SLC_ROOT)/build/kit
export TECH_LEF = $(SLC_KIT)/lef/sg13g2_tech.lef
export SC_LEF = $(SLC_KIT)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES = $(SLC_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(SLC_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(SLC_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# LAYER RC
export SLC_SET_RC = $(SLC_KIT)/setRC.tcl
export LAYER_PARASITICS_FILE = $(SLC_FLOW)/corner_rc.tcl
export POST_DETAIL_PLACE_TCL = $(SLC_FLOW)/place_repair_rev_b.tcl

# PLACEMENT REPAIR
# Revisions B, D and E keep their read buses' margins without the frozen design's wire limit, and their power goals
# were closed on layouts made without it, so the limit is left off here. Revision C sets it again.
export SLC_MAX_WIRE_LENGTH =

# FILL
# Plain fill cells, the widest first, since they carry more Activ per micron of row for the kit's density rules.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export POST_FILLCELL_TCL = $(SLC_FLOW)/fillcell_rev_b.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(SLC_FLOW)/clock_tree_rev_b.tcl

# ROUTED REPAIR
# The setup repair at placement can leave a small gate on a long net. An a221oi_1 drove 363 um and 116 fF of routed
# wire at a 2.64 ns slew against the 2.51 ns limit at slow (settings-1), so the slews and timing are repaired once on
# the wires extracted at each corner's RC after the density fill, as sign-off extracts them.
export POST_DENSITY_FILL_TCL = $(SLC_FLOW)/routed_repair.tcl
export SLC_FILL_CELLS = $(FILL_CELLS)
export SLC_RCX_MAX = $(SLC_KIT)/rcx_max.rules
export SLC_RCX_MIN = $(SLC_KIT)/rcx_min.rules
export SLC_ROUTED_SETUP_MARGIN = 0.05
export SLC_ROUTED_HOLD_MARGIN = 0.05
export SLC_ROUTED_SLEW_MARGIN = 20

$(SLC_RESULTS)/2_1_floorplan.odb: $(SLC_FLOW)/corner_rc.tcl $(SLC_FLOW)/config_rev_b.mk
$(SLC_RESULTS)/3_5_place_dp.odb: $(SLC_FLOW)/place_repair_rev_b.tcl
$(SLC_RESULTS)/4_1_cts.odb: $(SLC_FLOW)/clock_tree_rev_b.tcl $(SLC_FLOW)/gate_placement.tcl
$(SLC_RESULTS)/5_3_fillcell.odb: $(SLC_FLOW)/fillcell_rev_b.tcl $(SLC_FLOW)/decap_fill.tcl
$(SLC_RESULTS)/6_1_fill.odb: $(SLC_FLOW)/routed_repair.tcl $(SLC_FLOW)/decap_fill.tcl $(SLC_FLOW)/routing_layers.tcl
