# Revision E: revision D with a placement margin inside the same outline, so that every shape of the block keeps
# half the widest spacing of its layer from the outline. The margin is one row at the horizontal edges, which keeps
# the rows on the die's track grid, and three sites at the vertical edges, where the cells' NWell reaches 0.30 um
# past their sides. The floorplan, macro, pin, grid and keep-out scripts read it.
include $(dir $(DESIGN_CONFIG))config_rev_d.mk

# FLOORPLAN
export SLC_MARGIN_ROWS = 1
export SLC_MARGIN_SITES = 3

# PLACEMENT
# At revision D's target density of 0.75 the clk flop skew at slow came out at 0.317 ns, over the 0.20 ns bound: the
# 64 read registers of D2, behind one clock gate, arrived 0.19 ns after the mean. At 0.72 the tree keeps 0.183 ns
# (rev-e-2).
export PLACE_DENSITY = 0.72

# CLOCK TREE
# Revision E's tree starts inside a macro lead of 0.78 ns and meets its power goal with the sizes held there, so it
# keeps that bound.
export SLC_MACRO_LEAD_MAX = 0.78

$(SLC_RESULTS)/2_1_floorplan.odb: $(SLC_FLOW)/config_rev_e.mk
