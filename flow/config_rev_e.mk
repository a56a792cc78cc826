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
# With the clock sizes held to the clk flop spread that the tree builder left, revision E stayed at 7.525 mW. The skew
# ECO on the routed design brings the spread back into its window, so the sizes may widen it by 0.02 ns here, which
# took the power to 7.41 mW with the routed skew at 0.186 ns (runs/repair-2.rst).
export SLC_CLOCK_SPREAD_ALLOWANCE = 0.02

$(SLC_RESULTS)/2_1_floorplan.odb: $(SLC_FLOW)/config_rev_e.mk
