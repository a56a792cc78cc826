# DESIGN
export DESIGN_NAME = slc
export DESIGN_NICKNAME = slc
export PLATFORM = ihp-sg13g2

SLC_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
SLC_ROOT ?= $(abspath $(SLC_FLOW)/..)
export WORK_HOME ?= $(SLC_ROOT)/build/flow
export FLOW_VARIANT ?= base
SLC_NETLIST ?= $(SLC_ROOT)/build/synth/slc.v

export SYNTH_NETLIST_FILES = $(SLC_NETLIST)
export SDC_FILE = $(SLC_ROOT)/constraints/slc_func.sdc
export SLC_SCAN_FREE = 1

# MACROS
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast

# FLOORPLAN
# The hook sets DIE_AREA and CORE_AREA from the synthesized area before the floorplan is made.
export PRE_FLOORPLAN_TCL = $(SLC_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(SLC_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SLC_FLOW)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(SLC_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLC_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(SLC_FLOW)/keepouts.tcl
export PDN_TCL = $(SLC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLC_FLOW)/supplies.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# Timing-driven placement stays off, as the scan flows on this kit run. Turned on it gained 0.1 ns of setup and
# raised trial-route overflow from 15 to 79 edges (run place-6), and setup is repaired after placement anyway.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLC_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SLC_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(SLC_FLOW)/place_repair.tcl

# PLACEMENT REPAIR
# A long net on a size-1 flip-flop reads far faster in the placement and global-route estimates than in sign-off's
# extraction. With the RTL of the reset handshake, a read register of D2 drove its 1 mm wire to SEC-DED unbuffered,
# and the read bus kept 0.105 ns at sign-off against the 1.03 ns that the global route estimated, short of the 0.2 ns
# that the long-wire paths keep. Nets longer than 600 um are buffered before the setup repair, which took it to
# 0.635 ns.
export SLC_MAX_WIRE_LENGTH ?= 600
export SKIP_REPORT_METRICS = 1

# STAGE INPUTS
# The stock rules know only their own scripts, so a changed hook restarts its stage here.
SLC_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(SLC_RESULTS)/2_1_floorplan.odb: $(SLC_FLOW)/floorplan.tcl $(SLC_FLOW)/post_floorplan.tcl $(SLC_FLOW)/scan_swap.tcl $(SLC_FLOW)/tracks.tcl $(SLC_FLOW)/routing_layers.tcl
$(SLC_RESULTS)/2_3_floorplan_tapcell.odb: $(SLC_FLOW)/keepouts.tcl
$(SLC_RESULTS)/2_4_floorplan_pdn.odb: $(SLC_FLOW)/supplies.tcl
$(SLC_RESULTS)/3_1_place_gp_skip_io.odb: $(SLC_FLOW)/scan_stitch.tcl
$(SLC_RESULTS)/2_2_floorplan_macro.odb: $(SLC_FLOW)/plan.tcl
$(SLC_RESULTS)/3_2_place_iop.odb: $(SLC_FLOW)/pins.tcl $(SLC_FLOW)/plan.tcl
$(SLC_RESULTS)/3_5_place_dp.odb: $(SLC_FLOW)/place_repair.tcl $(SLC_FLOW)/port_buffers.tcl $(SLC_FLOW)/report_placed.tcl

# CLOCK TREE
# Leaves drive at most 8 pins, the fanout limit of the kit's Liberty. The SRAM clock pins lead the flops by 0.7 ns:
# the slow tables ask up to 1.38 ns of hold on the address and 1.22 ns on data and mask, and the worst setup slack
# into a macro was 0.95 ns with ideal clocks (C0, C1), which keeps 0.25 ns of it.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(SLC_FLOW)/clock_tree.tcl
export SLC_MACRO_LEAD = 0.7

# TIMING REPAIR AFTER THE TREE
# The stock repair at this stage would time the ports against ideal clocks, so the hook reads the SDC again with
# the tree built and repairs setup and hold there. SDC_FILE is gone by then, so the path goes under another name.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLC_FLOW)/cts_repair.tcl
export SLC_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(SLC_FLOW)/route_spine.tcl
export SLC_GRT_METAL2 ?= 0.50
export SLC_GRT_METAL3 ?= 0.30
export POST_GLOBAL_ROUTE_TCL = $(SLC_FLOW)/route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
# The Metal1 rail of the half row below the notch ends at the north arm's edge, and a router jog beside its end
# broke Metal1 spacing there (revision C's first sign-off, and this outline's frozen design after the reset repair).
# The port nets that the placement repair kept are released first.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_DETAIL_ROUTE_TCL = $(SLC_FLOW)/route_ports.tcl

# FINISH
# Fill cells only: the decap cells break Metal1 spacing on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

$(SLC_RESULTS)/4_1_cts.odb: $(SLC_FLOW)/clock_tree.tcl $(SLC_FLOW)/cts_repair.tcl $(SLC_FLOW)/report_clock.tcl $(SLC_FLOW)/report_timing.tcl
$(SLC_RESULTS)/5_1_grt.odb: $(SLC_FLOW)/route_spine.tcl $(SLC_FLOW)/route_report.tcl $(SLC_FLOW)/report_clock.tcl $(SLC_FLOW)/report_timing.tcl
$(SLC_RESULTS)/5_2_route.odb: $(SLC_FLOW)/route_ports.tcl $(SLC_FLOW)/route_notch.tcl
