# Revision E: revision D with a placement margin inside the same outline, so that every shape of the block keeps
# half the widest spacing of its layer from the outline. The margin is one row at the horizontal edges, which keeps
# the rows on the die's track grid, and three sites at the vertical edges, where the cells' NWell reaches 0.30 um
# past their sides. The floorplan, macro, pin, grid and keep-out scripts read it.
include $(dir $(DESIGN_CONFIG))config_rev_d.mk

# FLOORPLAN
export SLC_MARGIN_ROWS = 1
export SLC_MARGIN_SITES = 3

# PLACEMENT
# Revision D's target density of 0.75. The lower 0.72 of rev-e-2 kept the clk flop skew under its bound before the
# skew ECO existed, and with the ECO it costs the clock tree about 0.45 mW (qualified-1).

# CLOCK TREE
# A macro lead bound of 0.78 ns keeps the latest SRAM branch nearer the 0.70 ns aim than revision D's 0.80 ns, which
# left 0.095 ns less setup slack at slow for 0.02 mW (qualified-1).
export SLC_MACRO_LEAD_MAX = 0.78

# ROUTED REPAIR
# The repair judges the nets it changes on estimated wires until they are routed again. On the path from the queue's
# head select to D3's read enable those read 0.076 ns better than the extraction after routing (settings-1: +0.063 ns
# repaired, -0.013 ns at sign-off), so revision E repairs to 0.15 ns. Revision D's worst path lost 0.086 ns the same
# way and kept +0.107 ns at sign-off with revision D's margin.
export SLC_ROUTED_SETUP_MARGIN = 0.15

$(SLC_RESULTS)/2_1_floorplan.odb: $(SLC_FLOW)/config_rev_e.mk
