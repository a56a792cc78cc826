# SLC BLOCK BUILD

.PHONY: model

model:
	$(MAKE) -C model

# SOURCES
# The RTL's own QUEUE_DEPTH serves every step, so that synthesis, sign-off and the bench agree.
QUEUE_DEPTH ?= default
DESIGN_JSON ?= design.json
DESIGN_FILES := $(shell test -f $(DESIGN_JSON) && python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
RTL_FILES ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(wildcard rtl/*.sv))

BUILD := build
# Every step runs on 8 threads, so that a run repeats and leaves the machine's other cores free.
THREADS := 8
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
FLOW_CONFIG ?= flow/config.mk
NETLIST := $(SYNTH_DIR)/slc.v
# The kit that synthesis maps to, and a file that changes with it
SYNTH_KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_KIT_STAMP ?=
# Constraints by mode, as constraints/slc_MODE.sdc; revision C has its own at its period.
SDC_PREFIX ?= constraints/slc_
FUNC_SDC = $(SDC_PREFIX)func.sdc
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

include tools/tools.mk

.PHONY: synth counts floorplan place placed congestion equiv early check-floorplan check-floorplan-bad \
  check-supplies-bad picture ci-flow

# SYNTHESIS
synth: $(NETLIST)

# A change of QUEUE_DEPTH on the command line synthesizes again.
SYNTH_SETTINGS := $(SYNTH_DIR)/settings.txt
$(shell mkdir -p $(SYNTH_DIR); echo "QUEUE_DEPTH=$(QUEUE_DEPTH)" | cmp -s - $(SYNTH_SETTINGS) \
  || echo "QUEUE_DEPTH=$(QUEUE_DEPTH)" > $(SYNTH_SETTINGS))

$(NETLIST): tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) $(SYNTH_SETTINGS) $(SYNTH_KIT_STAMP)
	rm -rf $(SYNTH_DIR)/stages && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$@,$(SYNTH_DIR)/stages,$(QUEUE_DEPTH),$(SYNTH_DIR)/synth.log)
	python3 scripts/cell_counts.py $@ > $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt

# Cells at the accepted queue depths, for the choice of QUEUE_DEPTH.
COUNT_DEPTHS := 4 8 12
counts: tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)
	for depth in $(COUNT_DEPTHS); do \
	  mkdir -p $(SYNTH_DIR)/depth_$$depth; \
	  $(call synthesize,$(SYNTH_DIR)/depth_$$depth/slc.v,$(SYNTH_DIR)/depth_$$depth/stages,$$depth,$(SYNTH_DIR)/depth_$$depth/synth.log) || exit 1; \
	  echo "QUEUE_DEPTH $$depth: $$(python3 scripts/cell_counts.py --summary $(SYNTH_DIR)/depth_$$depth/slc.v)"; \
	done | tee $(SYNTH_DIR)/depths.txt

# LAYOUT
# The stock flow runs in build/flow and starts from this synthesis. The netlist and SDC are handed over as its
# synthesis results, and -o keeps it from synthesizing again.
# VARIANT names the layout: base for release 1.0's frozen design, rev_b for revision B.
VARIANT ?= base
ORFS_RESULTS := $(abspath $(FLOW_DIR))/results/ihp-sg13g2/slc/$(VARIANT)
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) SLC_ROOT=$(CURDIR) WORK_HOME=$(abspath $(FLOW_DIR)) \
  FLOW_VARIANT=$(VARIANT) SLC_NETLIST=$(abspath $(NETLIST)) $(FLOW_VARIANT_VARS) $(FLOW_TOOL_VARS) -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
STAGE_PREFIX := $(FLOW_DIR)/$(if $(filter base,$(VARIANT)),,$(VARIANT)_)
FLOW_NETLIST := $(STAGE_PREFIX)placed.v
PLACED_DEF := $(STAGE_PREFIX)placed.def

$(ORFS_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(ORFS_RESULTS)
	cp $< $@
	rm -f $(ORFS_RESULTS)/1_synth.odb

$(ORFS_RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	mkdir -p $(ORFS_RESULTS)
	cp $< $@
	rm -f $(ORFS_RESULTS)/1_synth.odb

floorplan: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	$(MAKE) $(ORFS_RESULTS)/2_floorplan.def

place: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) place

$(PLACED_DEF) $(FLOW_NETLIST) &: $(ORFS_RESULTS)/3_place.odb
	STAGE_ODB=$< STAGE_DEF=$(PLACED_DEF) STAGE_NETLIST=$(FLOW_NETLIST) \
	  $(call pnr_script,flow/write_stage.tcl,$(FLOW_DIR)/write_stage.log)

$(ORFS_RESULTS)/2_floorplan.def: $(ORFS_RESULTS)/2_floorplan.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(call pnr_script,flow/write_stage.tcl,$(FLOW_DIR)/write_floorplan.log)

placed: place $(PLACED_DEF)
	$(MAKE) $(ORFS_RESULTS)/2_floorplan.def

# Global route of the placed design for its overflow; it leaves the database as it was.
congestion: $(ORFS_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/trial_route.tcl) > $(FLOW_DIR)/congestion.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/congestion.log; false; }
	grep -A9 "Final congestion report" $(FLOW_DIR)/congestion.log | tail -8

# The router's access points for the placed design's pins; it leaves the database as it was.
.PHONY: pin-access
pin-access: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(ENDPOINT_DIR)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/pin_access.tcl) > $(ENDPOINT_DIR)/pin_access.log 2>&1 \
	  || { tail -20 $(ENDPOINT_DIR)/pin_access.log; false; }
	grep "^#\(scanned\|unique\|access\|stdCellPinNoAp\)" $(ENDPOINT_DIR)/pin_access.log

# Setup at slow of one stage, with the endpoints below ENDPOINT_MARGIN counted by group: into a macro, out of a
# macro, into a clock gate enable, register to register and ports. A routed stage takes ENDPOINT_SPEF, the
# sign-off's extraction at slow.
ENDPOINT_STAGE ?= 3_4_place_resized
ENDPOINT_MARGIN ?= 0.0
ENDPOINT_SDC ?= 3_place
ENDPOINT_DIR = $(BUILD)/endpoints/$(VARIANT)
.PHONY: endpoint-groups
endpoint-groups:
	mkdir -p $(ENDPOINT_DIR)
	ENDPOINT_STAGE=$(ENDPOINT_STAGE) ENDPOINT_SDC=$(ENDPOINT_SDC) ENDPOINT_MARGIN=$(ENDPOINT_MARGIN) \
	  ENDPOINT_REPORT=$(abspath $(ENDPOINT_DIR))/$(ENDPOINT_STAGE).rpt $(if $(ENDPOINT_SPEF),ENDPOINT_SPEF=$(abspath $(ENDPOINT_SPEF))) \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/endpoint_groups.tcl) > $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).log 2>&1 \
	  || { tail -20 $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).log; false; }
	sed -n '1,/^AR classification/p' $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).rpt

# The paths that a compact outline stretches, with their slack and wire length, of one stage: a routed stage takes
# LONG_SPEF, the sign-off's extraction at slow.
LONG_STAGE ?= 3_5_place_dp
LONG_SDC ?= 3_place
.PHONY: long-paths
long-paths:
	mkdir -p $(ENDPOINT_DIR)
	LONG_STAGE=$(LONG_STAGE) LONG_SDC=$(LONG_SDC) LONG_REPORT=$(abspath $(ENDPOINT_DIR))/$(LONG_STAGE)_long.rpt \
	  $(if $(LONG_SPEF),LONG_SPEF=$(abspath $(LONG_SPEF))) \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/long_paths.tcl) > $(ENDPOINT_DIR)/$(LONG_STAGE)_long.log 2>&1 \
	  || { tail -20 $(ENDPOINT_DIR)/$(LONG_STAGE)_long.log; false; }
	cat $(ENDPOINT_DIR)/$(LONG_STAGE)_long.rpt

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(FLOW_DIR) openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture.log; false; }

# The committed picture of the placement, in 16 colours.
runs/placed.png: picture
	convert $(FLOW_DIR)/placed.png -colors 16 $@

# The committed picture of the routed design, in 64 colours.
runs/routed.png: route-picture
	convert $(FLOW_DIR)/routed.png -colors 64 $@

# The same picture of the ECO'd design.
.PHONY: eco-picture
eco-picture: $(ECO_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(FLOW_DIR) PICTURE_DEF=$(ECO_DEF) PICTURE_NAME=routed_eco \
	  openroad -exit -no_init flow/route_picture.tcl > $(FLOW_DIR)/routed_eco_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/routed_eco_picture.log; false; }

runs/routed_eco.png: eco-picture
	convert $(FLOW_DIR)/routed_eco.png -colors 64 $@

# CHECKS
equiv: placed equivalence

SIGNOFF_CONFIG ?= signoff/slc.toml
early: placed
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) \
	  --out $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG))).early

# The ECO'd block keeps the frozen placement apart from its resized and new cells, so its constraints are judged on
# the frozen design's placed DEF with the updated kit's views.
.PHONY: eco-early
eco-early: placed
	$(MAKE) early SIGNOFF_CONFIG=signoff/slc_eco.toml

# A level with a macro plan of its own keeps the pin order along each edge of the DEF in PIN_ORDER_DEF, and its bad
# cases (PLAN_FAULTS) are copies of its placed DEF with one fault each, which must fail with the line that
# tests/cases/plan_bad.py expects.
PIN_ORDER_DEF ?=
PLAN_FAULTS ?=
FLOORPLAN_BAD ?= $(BUILD)/floorplan_bad
pin_order = $(if $(PIN_ORDER_DEF),--pin-order $(PIN_ORDER_DEF))

check-floorplan: placed
	openroad -exit -no_init -python scripts/check_floorplan.py $(PLACED_DEF) $(FLOW_CONFIG) $(NETLIST) $(pin_order)

check-floorplan-bad:
	! openroad -exit -no_init -python scripts/check_floorplan.py tests/cases/floorplan_bad.def flow/config.mk \
	  tests/cases/floorplan_bad.v \
	  > $(BUILD)/check_floorplan_bad.log 2>&1
	grep -q "CHECK FLOORPLAN FAIL" $(BUILD)/check_floorplan_bad.log
	@echo "the floorplan check fails on tests/cases/floorplan_bad.def, as it must"
	for fault in $(PLAN_FAULTS); do \
	  mkdir -p $(FLOORPLAN_BAD); \
	  python3 tests/cases/plan_bad.py $$fault $(PLACED_DEF) $(FLOORPLAN_BAD)/$$fault.def || exit 1; \
	  ! openroad -exit -no_init -python scripts/check_floorplan.py $(FLOORPLAN_BAD)/$$fault.def $(FLOW_CONFIG) $(NETLIST) \
	    $(pin_order) > $(FLOORPLAN_BAD)/$$fault.log 2>&1 || exit 1; \
	  grep -qF "$$(python3 tests/cases/plan_bad.py --expect $$fault)" $(FLOORPLAN_BAD)/$$fault.log \
	    || { tail -20 $(FLOORPLAN_BAD)/$$fault.log; exit 1; }; \
	  grep -q "CHECK FLOORPLAN FAIL" $(FLOORPLAN_BAD)/$$fault.log || exit 1; \
	  rm -f $(FLOORPLAN_BAD)/$$fault.def; \
	  echo "the floorplan check of $(VARIANT) fails on $$fault, as it must"; \
	done

# The supply check of the flow must stop on a floorplan with a macro supply pin off its net.
check-supplies-bad: $(ORFS_RESULTS)/2_floorplan.def
	! FLOORPLAN_DEF=$< openroad -exit -no_init tests/cases/unconnected_supply.tcl > $(BUILD)/check_supplies_bad.log 2>&1
	grep -q "supply pins are on no net" $(BUILD)/check_supplies_bad.log
	@echo "the supply check fails on a floorplan with a macro supply pin off its net, as it must"

# The CI flow: the kit update's check, synthesis, the layout through placement, then the checks on its results, in
# this order; then the same through placement for revisions B, C, D and E on the updated kit, with the floorplan
# checks of revisions D and E and their bad cases.
CI_STEPS := check-kit check-kit-bad synth placed equivalence equivalence-bad early eco-early check-floorplan \
  check-floorplan-bad check-supplies-bad rev-b-synth rev-b-placed rev-b-equivalence rev-b-early rev-b-check-floorplan \
  rev-c-synth rev-c-placed rev-c-equivalence rev-c-early rev-c-check-floorplan \
  rev-d-synth rev-d-placed rev-d-equivalence rev-d-early rev-d-check-floorplan rev-d-check-floorplan-bad \
  rev-e-synth rev-e-placed rev-e-equivalence rev-e-early rev-e-check-floorplan rev-e-check-floorplan-bad
ci-flow:
	for step in $(CI_STEPS); do $(MAKE) $$step || exit 1; done

# BENCH AT ANOTHER CORE CLOCK
# Every bench run, the power workload among them, at another clk period, from a copy of the design description. The
# throughput figures then count 8 bytes a beat at that clock.
BENCH_PERIOD_NS ?= 7.0
PERIOD_DIR = $(BUILD)/period/$(basename $(notdir $(SIGNOFF_CONFIG)))

.PHONY: bench-period
bench-period:
	mkdir -p $(PERIOD_DIR)
	python3 scripts/design_period.py $(DESIGN_JSON) $(BENCH_PERIOD_NS) $(PERIOD_DIR)/design.json
	signoff run $(SIGNOFF_CONFIG) -D design=$(PERIOD_DIR)/design.json --only design,bench -j $(THREADS) \
	  --out $(PERIOD_DIR)/signoff

# CI
# The function checks run from the sources and the updated kit, which the later levels' configurations name for
# their corners. Revision C's bench runs at its own period, 7.407 ns. Coverage and mutants run on the two RTLs that
# differ, the shared one here and revision B's, which revisions C to E use unchanged. Random starts run in make
# signoff only. The flow then runs through global placement with its own checks.
.PHONY: ci ci-function
ci-function: kit
	signoff run signoff/slc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/slc.ci
	signoff run signoff/slc_eco.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/slc_eco.ci
	$(MAKE) reset-edges reset-edges-bad

ci: ci-function ci-function-rev-b ci-function-rev-c ci-function-rev-d ci-function-rev-e
	$(MAKE) ci-flow

# RESET EDGES
# A reset of one domain alone reaches the other domain's registers only at that domain's own rising clock edge. The
# RTL bench probes both ends of the crossings and the fabric outputs through resets asserted at several offsets
# between edges, on the shared RTL and on revision B's copy.
RESET_EDGES_DIR := $(BUILD)/reset_edges

.PHONY: reset-edges
reset-edges:
	$(MAKE) rev-b-rtl
	mkdir -p $(RESET_EDGES_DIR)
	$(call reset_edges,$(RTL_FILES),$(RESET_EDGES_DIR)/base.log)
	grep -q "^RESET EDGES PASS" $(RESET_EDGES_DIR)/base.log
	$(call reset_edges,$(patsubst rtl/%,$(REV_B_RTL_DIR)/%,$(RTL_FILES)),$(RESET_EDGES_DIR)/rev_b.log)
	grep -q "^RESET EDGES PASS" $(RESET_EDGES_DIR)/rev_b.log

# A copy of the configuration unit whose link resets follow the other domain's reset level at once must fail in
# both directions.
RESET_EDGES_CFG = $(filter %/slc_cfg.sv,$(RTL_FILES))

.PHONY: reset-edges-bad
reset-edges-bad:
	mkdir -p $(RESET_EDGES_DIR)/bad
	python3 tests/cases/async_link_reset.py $(RESET_EDGES_CFG) $(RESET_EDGES_DIR)/bad/slc_cfg.sv
	! $(call reset_edges,$(subst $(RESET_EDGES_CFG),$(RESET_EDGES_DIR)/bad/slc_cfg.sv,$(RTL_FILES)),$(RESET_EDGES_DIR)/bad.log) > /dev/null
	grep -q "RESET EDGES FAIL" $(RESET_EDGES_DIR)/bad.log
	grep -q "RESET EDGE FAULT fabric reset" $(RESET_EDGES_DIR)/bad.log
	grep -q "RESET EDGE FAULT core reset" $(RESET_EDGES_DIR)/bad.log
	@echo "the reset-edge bench fails on link resets that follow the other domain at once, as it must"

# CLOCK TREE, ROUTING AND GDS
# Each stage goes on from the last one's database; the routed design goes out as DEF for sign-off and pictures.
FINAL_DEF := $(ORFS_RESULTS)/6_final.def
FINAL_GDS := $(ORFS_RESULTS)/6_final.gds

.PHONY: cts grt route final gds route-picture

cts: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) cts

grt: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) grt
	STAGE_ODB=$(ORFS_RESULTS)/5_1_grt.odb STAGE_DEF=$(STAGE_PREFIX)grt.def \
	  $(call pnr_script,flow/write_stage.tcl,$(FLOW_DIR)/write_grt.log)

route: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) route

final: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) finish

gds: final

# DENSITY FILL
# The kit's density rules need Activ and metal fill, and the block's outline as its boundary, so a filled copy of
# the merged GDS is what sign-off checks and what the hand-off carries. The fill is in the GDS alone, so the
# database, its DEF and the extracted parasitics hold none of it.
FLOW_RESULTS_ROOT := $(abspath $(FLOW_DIR))/results/ihp-sg13g2/slc
FILLED_GDS := $(ORFS_RESULTS)/6_filled.gds
FILL_JOBS ?= 4

.PHONY: fill eco-fill density-windows density-windows-bad
fill: $(FILLED_GDS)

$(FLOW_RESULTS_ROOT)/%/6_filled.gds: $(FLOW_RESULTS_ROOT)/%/6_final.gds scripts/fill_gds.py
	python3 scripts/fill_gds.py $< $(@D)/6_filled.new.gds --jobs $(FILL_JOBS) > $(@D)/fill.log 2>&1 \
	  || { tail -20 $(@D)/fill.log; false; }
	mv $(@D)/6_filled.new.gds $@
	cat $(@D)/fill.log

# Pictures of the global route (cells and RUDY, and channel AB at the spine) and of the routed design.
CHANNEL_AB := 640 180 1080 420
route-picture: $(STAGE_PREFIX)grt.def $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(FLOW_DIR) PICTURE_DEF=$(STAGE_PREFIX)grt.def PICTURE_NAME=grt \
	  PICTURE_AREA="$(CHANNEL_AB)" openroad -exit -no_init flow/route_picture.tcl > $(FLOW_DIR)/grt_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/grt_picture.log; false; }
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(FLOW_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_NAME=routed \
	  openroad -exit -no_init flow/route_picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/routed_picture.log; false; }

# SUPPLY FEED POINTS
# The sign-off's IR drop feeds the grid only where the chip's TopMetal2 straps cross the block's TopMetal1 pins.
# signoff/slc.power.toml is generated from the routed DEF and committed; a grid that moves must give the same file.
FEED_POINTS := $(BUILD)/feed_points.toml

.PHONY: feed-points
# Another outline names its own committed file and its counts of feed points by net (FEED_EXPECT).
FEED_DEF ?= $(FINAL_DEF)
FEED_COMMITTED ?= signoff/slc.power.toml
FEED_EXPECT ?=
feed_points = openroad -exit -no_init -python scripts/feed_points.py $(1) $(2) $(if $(FEED_EXPECT),--expect $(FEED_EXPECT))
feed-points: $(FEED_DEF)
	$(call feed_points,$(FEED_DEF),$(FEED_POINTS)) > $(BUILD)/feed_points.log 2>&1 \
	  || { tail -5 $(BUILD)/feed_points.log; false; }
	grep "feed points" $(BUILD)/feed_points.log
	cmp $(FEED_POINTS) $(FEED_COMMITTED) || { echo "$(FEED_COMMITTED) differs from the routed grid's feed points"; false; }

# GATE-LEVEL SIMULATIONS
# Both run on the routed netlist: a shift through every scan chain at 25 MHz, and a four-state start from X through
# both resets in functional use. The chains are traced in the netlist and compared with the stitch report.
GATE_NETLIST ?= $(ORFS_RESULTS)/6_final.v
SCAN_REPORT ?= $(abspath $(FLOW_DIR))/reports/ihp-sg13g2/slc/$(VARIANT)/scan_chains.txt
GATE_DIR ?= $(BUILD)/gate

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

# $(call scan_shift,netlist,folder,stitch report or nothing)
scan_shift = mkdir -p $(2) && python3 scripts/scan_chains.py $(1) $(if $(3),--report $(3)) --plusargs $(2)/chains.args \
  && $(call gate_sim,scan_shift_tb,$(1),$(2)/shift.log,-f $(2)/chains.args) && grep -q "^SCAN SHIFT PASS" $(2)/shift.log

# $(call reset_x,netlist,folder)
reset_x = mkdir -p $(2) && $(call gate_sim,reset_x_tb,$(1),$(2)/reset.log,) && grep -q "^RESET X PASS" $(2)/reset.log

scan-shift: $(GATE_NETLIST)
	$(call scan_shift,$<,$(GATE_DIR)/scan,$(SCAN_REPORT))

# Two scan inputs exchanged must stop the trace, and a flop's scan enable tied low, which traces whole, the shift.
scan-shift-bad: $(GATE_NETLIST)
	mkdir -p $(GATE_DIR)/scan_bad
	python3 tests/cases/scan_bad.py swap $< $(GATE_DIR)/scan_bad/swapped.v
	! { $(call scan_shift,$(GATE_DIR)/scan_bad/swapped.v,$(GATE_DIR)/scan_bad/swapped,); } \
	  > $(GATE_DIR)/scan_bad/swapped.log 2>&1
	grep -q "^SCAN CHAINS FAIL" $(GATE_DIR)/scan_bad/swapped.log
	python3 tests/cases/scan_bad.py enable $< $(GATE_DIR)/scan_bad/enable_low.v
	! { $(call scan_shift,$(GATE_DIR)/scan_bad/enable_low.v,$(GATE_DIR)/scan_bad/enable_low,); } \
	  > $(GATE_DIR)/scan_bad/enable_low.log 2>&1
	grep -q "^SCAN CHAINS PASS" $(GATE_DIR)/scan_bad/enable_low.log
	grep -q "SCAN SHIFT FAIL" $(GATE_DIR)/scan_bad/enable_low.log
	@echo "the scan shift check fails on a netlist with two scan inputs exchanged and on one with a scan enable low, as it must"

reset-x: $(GATE_NETLIST)
	$(call reset_x,$<,$(GATE_DIR)/reset)

# The flop behind s_axi_rvalid with its reset pin tied high must show as unknown.
reset-x-bad: $(GATE_NETLIST)
	mkdir -p $(GATE_DIR)/reset_bad
	python3 tests/cases/reset_bad.py $< $(GATE_DIR)/reset_bad/reset_tied.v
	! { $(call reset_x,$(GATE_DIR)/reset_bad/reset_tied.v,$(GATE_DIR)/reset_bad); } > $(GATE_DIR)/reset_bad/check.log 2>&1
	grep -q "^FAIL s_axi_rvalid unknown" $(GATE_DIR)/reset_bad/check.log
	@echo "the reset check fails on a netlist with the reset of the s_axi_rvalid flop tied high, as it must"

# ROUTED-DESIGN CHECKS
# The targets that the sign-off command doesn't measure, on the routed design: outline and utilization over the L,
# pin edges and layers, grid layers, chains and clock gates, and the clock trees' skew, insertion delay and SRAM lead
# with extracted parasitics, one corner to a session.
ROUTED_DIR ?= $(ORFS_RESULTS)
ROUTED_DEF ?= $(ROUTED_DIR)/6_final.def
ROUTED_SPEF ?= $(ROUTED_DIR)/6_final.spef
ROUTED_SYNTH ?= $(ROUTED_DIR)/1_2_yosys.v
ROUTED_CHECKS := $(BUILD)/routed
CLOCK_CORNERS := slow fast
ROUTED_FAULTS := pin_edge pin_layer supply_layer plain_flop gate_enable
CLOCK_FAULTS := sram_clock leaf_delay

.PHONY: check-routed check-routed-bad routed-clocks routed-clocks-bad

check-routed:
	openroad -exit -no_init -python scripts/check_routed.py $(ROUTED_DEF) $(ROUTED_SYNTH) --config $(FLOW_CONFIG) \
	  $(pin_order)

# $(call routed_clock,corner,DEF,report stem) times the clock trees of a routed DEF at one corner.
routed_clock = CLOCK_CORNER=$(1) ROUTED_DEF=$(2) ROUTED_SPEF=$(ROUTED_SPEF) CLOCK_SDC=$(FUNC_SDC) \
  $(if $(CLOCK_SKEW_BOUND),CLOCK_SKEW_BOUND=$(CLOCK_SKEW_BOUND)) \
  CLOCK_REPORT=$(3).rpt openroad -exit -no_init scripts/routed_clock.tcl > $(3).log 2>&1

routed-clocks:
	mkdir -p $(ROUTED_CHECKS)
	status=0; for corner in $(CLOCK_CORNERS); do \
	  if $(call routed_clock,$$corner,$(ROUTED_DEF),$(ROUTED_CHECKS)/clocks_$$corner); then \
	    cat $(ROUTED_CHECKS)/clocks_$$corner.rpt; else tail -20 $(ROUTED_CHECKS)/clocks_$$corner.log; status=1; fi; \
	done; exit $$status

# Each bad case is the routed DEF with one fault, and must fail with the line that tests/cases/routed_bad.py expects,
# or tests/cases/plan_bad.py for the faults of a level's own plan.
check-routed-bad:
	mkdir -p $(ROUTED_CHECKS)/bad
	for fault in $(ROUTED_FAULTS) $(PLAN_FAULTS); do \
	  script=tests/cases/routed_bad.py; \
	  case " $(PLAN_FAULTS) " in *" $$fault "*) script=tests/cases/plan_bad.py;; esac; \
	  python3 $$script $$fault $(ROUTED_DEF) $(ROUTED_CHECKS)/bad/$$fault.def || exit 1; \
	  ! openroad -exit -no_init -python scripts/check_routed.py $(ROUTED_CHECKS)/bad/$$fault.def $(ROUTED_SYNTH) \
	    --config $(FLOW_CONFIG) $(pin_order) > $(ROUTED_CHECKS)/bad/$$fault.log 2>&1 || exit 1; \
	  grep -qF "$$(python3 $$script --expect $$fault)" $(ROUTED_CHECKS)/bad/$$fault.log \
	    || { tail -20 $(ROUTED_CHECKS)/bad/$$fault.log; exit 1; }; \
	  grep -q "CHECK ROUTED FAIL" $(ROUTED_CHECKS)/bad/$$fault.log || exit 1; \
	  rm -f $(ROUTED_CHECKS)/bad/$$fault.def; \
	  echo "the routed check fails on $$fault, as it must"; \
	done

# The faults use delay cells, which the updated kit bans, so the bad cases are timed with the installed kit's views.
routed-clocks-bad:
	mkdir -p $(ROUTED_CHECKS)/bad
	for fault in $(CLOCK_FAULTS); do \
	  python3 tests/cases/routed_bad.py $$fault $(ROUTED_DEF) $(ROUTED_CHECKS)/bad/$$fault.def || exit 1; \
	  ! env -u CLOCK_CELL_DIR -u CLOCK_LEF_DIR $(call routed_clock,slow,$(ROUTED_CHECKS)/bad/$$fault.def,$(ROUTED_CHECKS)/bad/clocks_$$fault) \
	    || exit 1; \
	  grep -qF "$$(python3 tests/cases/routed_bad.py --expect $$fault)" $(ROUTED_CHECKS)/bad/clocks_$$fault.rpt \
	    || { tail -20 $(ROUTED_CHECKS)/bad/clocks_$$fault.log; exit 1; }; \
	  rm -f $(ROUTED_CHECKS)/bad/$$fault.def; \
	  echo "the clock report fails on $$fault, as it must"; \
	done

# A routed DEF without one TopMetal1 strap must give too few feed points.
feed-points-bad: $(FINAL_DEF)
	mkdir -p $(ROUTED_CHECKS)/bad
	python3 tests/cases/drop_strap.py $(FINAL_DEF) $(ROUTED_CHECKS)/bad/no_strap.def
	! $(call feed_points,$(ROUTED_CHECKS)/bad/no_strap.def,$(ROUTED_CHECKS)/bad/feed_points.toml) \
	  > $(ROUTED_CHECKS)/bad/feed_points.log 2>&1
	grep -q "FEED POINTS FAIL" $(ROUTED_CHECKS)/bad/feed_points.log
	rm -f $(ROUTED_CHECKS)/bad/no_strap.def
	@echo "the feed-point script fails on a grid without one strap, as it must"

# SIGN-OFF
# From a clean checkout: synthesis, the layout to GDS, the project's own checks on the routed design and their bad
# cases, and the sign-off command; then the kit update, the ECO, its fill, checks and sign-off; then revision B's
# synthesis and layout on the updated kit, its fill, checks and sign-off, then revisions C and D the same way, and the
# density runs of the four handed-off blocks. The sign-offs run in the background while the next level is built,
# because the density rules alone take about half an hour a level, but no more than three of the filled blocks' runs
# at once, since each holds its GDS in memory (about 10 GB). Every step runs, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
OWN_CHECKS := feed-points feed-points-bad check-routed check-routed-bad routed-clocks routed-clocks-bad \
  scan-shift scan-shift-bad reset-x reset-x-bad random-starts random-starts-bad reset-edges reset-edges-bad
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= 5
SIGNOFF_LOGS := $(BUILD)/signoff_logs
steps = for step in $(1); do \
	  if $(MAKE) $$step > $(BUILD)/$$step.log 2>&1; then echo "PASS $$step"; \
	  else echo "FAIL $$step, see $(BUILD)/$$step.log"; status=1; fi; \
	done
run_signoff = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1
show_signoff = cat $(SIGNOFF_LOGS)/$(1).log; grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/$(1).log || status=1
# The density rules of a handed-off block, whose open rule leaves the verdict partial.
run_density = signoff run signoff/$(1)_density.toml --only drc -j 3 > $(SIGNOFF_LOGS)/$(1)_density.log 2>&1
show_density = cat $(SIGNOFF_LOGS)/$(1)_density.log; grep -q "^SIGNOFF PARTIAL" $(SIGNOFF_LOGS)/$(1)_density.log || status=1

.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) final
	mkdir -p $(SIGNOFF_LOGS)
	status=0; $(call steps,$(OWN_CHECKS)); \
	$(call run_signoff,slc) & slc_run=$$!; \
	$(call steps,eco eco-fill $(ECO_CHECKS)); \
	$(call run_signoff,slc_eco) & eco_run=$$!; \
	$(call steps,rev-b-synth rev-b-final rev-b-fill $(REV_B_CHECKS) density-windows density-windows-bad \
	  rev-b-density-windows fill-check-bad); \
	wait $$slc_run; \
	$(call run_density,slc_eco) & eco_density=$$!; \
	$(call run_signoff,slc_rev_b) & rev_b_run=$$!; \
	$(call steps,rev-c-synth rev-c-final rev-c-fill $(REV_C_CHECKS) rev-c-density-windows); \
	wait $$eco_run; \
	$(call run_signoff,slc_rev_c) & rev_c_run=$$!; \
	$(call steps,rev-b-placed rev-d-synth rev-d-final rev-d-fill $(REV_D_CHECKS) rev-d-density-windows); \
	wait $$eco_density; \
	$(call run_density,slc_rev_b) & rev_b_density=$$!; \
	wait $$rev_b_run; \
	$(call run_signoff,slc_rev_d) & rev_d_run=$$!; \
	$(call steps,rev-e-synth rev-e-final rev-e-fill $(REV_E_CHECKS) rev-e-density-windows outline-clearance-check); \
	wait $$rev_b_density; \
	$(call run_density,slc_rev_c) & rev_c_density=$$!; \
	wait $$rev_c_run; \
	$(call run_signoff,slc_rev_e) & rev_e_run=$$!; \
	$(call run_density,slc_rev_d); \
	wait $$rev_c_density $$rev_d_run; \
	$(call run_density,slc_rev_e); \
	wait $$rev_e_run; \
	$(call show_signoff,slc); $(call show_signoff,slc_eco); $(call show_signoff,slc_rev_b); \
	$(call show_signoff,slc_rev_c); $(call show_signoff,slc_rev_d); $(call show_signoff,slc_rev_e); \
	$(call show_density,slc_eco); $(call show_density,slc_rev_b); $(call show_density,slc_rev_c); \
	$(call show_density,slc_rev_d); $(call show_density,slc_rev_e); \
	$(call steps,rev-b-table $(REV_C_POWER_CHECKS) rev-c-table $(REV_D_POWER_CHECKS) rev-d-table \
	  $(REV_E_POWER_CHECKS) rev-e-table); \
	exit $$status

# EXTRA DRC RULES
# The kit's extra rules, which a block of this size leaves out of its sign-off, run once on each handed-off block's
# filled GDS. Each configuration is the level's own with those rules switched on, written from the committed files.
EXTRA_DIR = $(BUILD)/extra
EXTRA_LEVELS ?= slc_eco slc_rev_b slc_rev_c slc_rev_d slc_rev_e

.PHONY: extra-rules
extra-rules: $(foreach level,$(EXTRA_LEVELS),$(EXTRA_DIR)/$(level).toml)
	for level in $(EXTRA_LEVELS); do \
	  signoff run $(EXTRA_DIR)/$$level.toml --only drc -j 3 --out $(BUILD)/signoff/$$level.extra \
	    > $(EXTRA_DIR)/$$level.log 2>&1 & \
	done; wait
	status=0; for level in $(EXTRA_LEVELS); do \
	  cat $(EXTRA_DIR)/$$level.log; grep -q "^SIGNOFF PARTIAL" $(EXTRA_DIR)/$$level.log || status=1; \
	done; exit $$status

$(EXTRA_DIR)/%.toml: signoff/%.toml signoff/slc_design.toml
	mkdir -p $(EXTRA_DIR)
	sed '/^# DECKS/,$$d' signoff/slc_design.toml > $(EXTRA_DIR)/slc_design.toml
	sed 's#signoff/slc_design.toml#$(EXTRA_DIR)/slc_design.toml#' $< > $(EXTRA_DIR)/$*_level.toml
	printf 'include = ["$(EXTRA_DIR)/$*_level.toml"]\nname = "$*"\n\n[decks]\nextra_rules = true\n' > $@
	signoff validate $@

# OUTLINE CLEARANCE
# How far each layer's shapes reach past the die's L outline and how near they come to it from inside, by edge, from
# the level's final GDS (the filled one where it has one) and the die polygon of its routed DEF, with the signal pins
# apart. A level's rows go to build/clearance/LEVEL.csv: the frozen design's from outline-clearance, the ECO'd
# block's from outline-clearance-eco and the revisions' from rev-b-outline-clearance and so on. The files are read
# where they lie, so the target never builds a layout.
CLEARANCE_GDS ?= $(if $(filter base,$(VARIANT)),$(FINAL_GDS),$(FILLED_GDS))
CLEARANCE_DEF ?= $(FINAL_DEF)
CLEARANCE_LEVEL ?= $(basename $(notdir $(SIGNOFF_CONFIG)))
CLEARANCE_DIR := $(BUILD)/clearance
CLEARANCE_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
# $(call outline_clearance,mode,GDS)
outline_clearance = python3 scripts/outline_clearance.py $(1) --gds $(2) --def $(CLEARANCE_DEF) --layers $(CLEARANCE_LAYERS)

.PHONY: outline-clearance outline-clearance-eco outline-clearance-table outline-clearance-require \
  outline-clearance-bad outline-clearance-clean

outline-clearance:
	mkdir -p $(CLEARANCE_DIR)
	rm -f $(CLEARANCE_DIR)/$(CLEARANCE_LEVEL).csv
	$(call outline_clearance,report,$(CLEARANCE_GDS)) --level $(CLEARANCE_LEVEL) \
	  --out $(CLEARANCE_DIR)/$(CLEARANCE_LEVEL).csv

outline-clearance-eco:
	$(MAKE) outline-clearance CLEARANCE_GDS=$(ECO_RESULTS)/6_filled.gds CLEARANCE_DEF=$(ECO_DEF) CLEARANCE_LEVEL=slc_eco

# The committed table of every level in CLEARANCE_LEVELS, each from its own target. A new level is added to the list
# with its target.
CLEARANCE_TABLE := doc/outline_clearance.csv
CLEARANCE_LEVELS ?= slc slc_eco slc_rev_b slc_rev_c slc_rev_d slc_rev_e
CLEARANCE_TARGET_slc := outline-clearance
CLEARANCE_TARGET_slc_eco := outline-clearance-eco
CLEARANCE_TARGET_slc_rev_b := rev-b-outline-clearance
CLEARANCE_TARGET_slc_rev_c := rev-c-outline-clearance
CLEARANCE_TARGET_slc_rev_d := rev-d-outline-clearance
CLEARANCE_TARGET_slc_rev_e := rev-e-outline-clearance

outline-clearance-table:
	mkdir -p $(CLEARANCE_DIR)
	$(foreach level,$(CLEARANCE_LEVELS),$(MAKE) $(or $(CLEARANCE_TARGET_$(level)),no-clearance-target-for-$(level)) \
	  > $(CLEARANCE_DIR)/$(level).log 2>&1 || { tail -5 $(CLEARANCE_DIR)/$(level).log; exit 1; }; \
	  grep "^OUTLINE CLEARANCE" $(CLEARANCE_DIR)/$(level).log;)
	python3 scripts/outline_clearance.py table --target outline-clearance-table --out $(CLEARANCE_TABLE) \
	  $(foreach level,$(CLEARANCE_LEVELS),$(CLEARANCE_DIR)/$(level).csv)

# The committed table must be what the layouts give: the table is written again into the build folder and compared.
.PHONY: outline-clearance-check
outline-clearance-check:
	$(MAKE) outline-clearance-table CLEARANCE_TABLE=$(CLEARANCE_DIR)/table.csv
	cmp $(CLEARANCE_DIR)/table.csv doc/outline_clearance.csv \
	  || { echo "doc/outline_clearance.csv differs from the layouts' clearance"; false; }

# The requirement of a level drawn to keep every shape inside its outline by the layer's margin, the pins apart.
outline-clearance-require:
	$(call outline_clearance,require,$(CLEARANCE_GDS))

# Each bad case is a copy of CLEARANCE_GOOD_GDS with one shape added, and must fail the requirement with a line for
# the layer and edge that tests/cases/clearance_bad.py expects, which the good GDS does not give.
CLEARANCE_GOOD_GDS ?= $(CLEARANCE_GDS)
CLEARANCE_FAULTS := metal1_west topmetal1_notch_east
CLEARANCE_BAD = $(CLEARANCE_DIR)/bad/$(CLEARANCE_LEVEL)

outline-clearance-bad:
	mkdir -p $(CLEARANCE_BAD)
	$(call outline_clearance,require,$(CLEARANCE_GOOD_GDS)) > $(CLEARANCE_BAD)/good.log 2>&1; \
	  grep "^OUTLINE CLEARANCE \(PASS\|FAIL: [0-9]\)" $(CLEARANCE_BAD)/good.log \
	  || { tail -5 $(CLEARANCE_BAD)/good.log; exit 1; }
	for fault in $(CLEARANCE_FAULTS); do \
	  python3 tests/cases/clearance_bad.py $$fault $(CLEARANCE_DEF) $(CLEARANCE_LAYERS) $(CLEARANCE_GOOD_GDS) \
	    $(CLEARANCE_BAD)/$$fault.gds || exit 1; \
	  ! $(call outline_clearance,require,$(CLEARANCE_BAD)/$$fault.gds) > $(CLEARANCE_BAD)/$$fault.log 2>&1 || exit 1; \
	  grep -F "$$(python3 tests/cases/clearance_bad.py --expect $$fault)" $(CLEARANCE_BAD)/$$fault.log \
	    | grep -vxF -f $(CLEARANCE_BAD)/good.log || { tail -5 $(CLEARANCE_BAD)/$$fault.log; exit 1; }; \
	  grep -q "^OUTLINE CLEARANCE FAIL: [0-9]" $(CLEARANCE_BAD)/$$fault.log || exit 1; \
	  rm -f $(CLEARANCE_BAD)/$$fault.gds; \
	  echo "the outline requirement fails on $$fault, as it must"; \
	done

# A small GDS in the level's outline with one square a layer exactly its margin inside each edge and the signal pins,
# which must pass the requirement, and the bad cases made from it.
outline-clearance-clean:
	mkdir -p $(CLEARANCE_DIR)
	python3 tests/cases/clearance_bad.py clean $(CLEARANCE_DEF) $(CLEARANCE_LAYERS) \
	  $(CLEARANCE_DIR)/$(CLEARANCE_LEVEL)_clean.gds
	$(call outline_clearance,require,$(CLEARANCE_DIR)/$(CLEARANCE_LEVEL)_clean.gds) \
	  > $(CLEARANCE_DIR)/$(CLEARANCE_LEVEL)_clean.log 2>&1; grep "^OUTLINE CLEARANCE" $(CLEARANCE_DIR)/$(CLEARANCE_LEVEL)_clean.log
	grep -q "^OUTLINE CLEARANCE PASS" $(CLEARANCE_DIR)/$(CLEARANCE_LEVEL)_clean.log
	$(MAKE) outline-clearance-bad CLEARANCE_GOOD_GDS=$(CLEARANCE_DIR)/$(CLEARANCE_LEVEL)_clean.gds \
	  CLEARANCE_LEVEL=$(CLEARANCE_LEVEL)_clean

# ROUTED DEF AGAINST AN EARLIER RELEASE
# A change of fill alone leaves every other line of a routed DEF as it was. DEF_BEFORE is the earlier release's
# DEF of the same level, DEF_AFTER this build's; the bad case moves one flip-flop.
DEF_AFTER ?= $(ECO_DEF)

.PHONY: def-compare def-compare-bad
def-compare:
	test -n "$(DEF_BEFORE)"
	python3 scripts/def_compare.py $(DEF_BEFORE) $(DEF_AFTER)

def-compare-bad:
	mkdir -p $(BUILD)/def_compare_bad
	python3 tests/cases/def_moved.py $(DEF_AFTER) $(BUILD)/def_compare_bad/moved.def
	! python3 scripts/def_compare.py $(DEF_AFTER) $(BUILD)/def_compare_bad/moved.def > $(BUILD)/def_compare_bad/check.log 2>&1
	grep -q "DEF COMPARE FAIL: 1 lines differ" $(BUILD)/def_compare_bad/check.log
	@echo "the DEF comparison fails on a moved flip-flop, as it must"

# POWER SPLIT
# The sign-off's per-instance power of the workload run, split by part and by unit with the clock gating traced in the
# routed netlist, and the nets by toggle rate. Fill and antenna cells are found in the routed DEF beside the netlist.
POWER_RUN ?= $(BUILD)/signoff/slc_eco
POWER_NETLIST ?= $(ECO_RESULTS)/6_final.v
POWER_DEF ?= $(POWER_NETLIST:.v=.def)
POWER_SPLIT ?= $(BUILD)/power/slc_eco.rst
POWER_LABEL ?= sign-off run $(notdir $(POWER_RUN))
POWER_TABLE := $(POWER_RUN)/power/instances.tsv
POWER_ACTIVITY := $(POWER_RUN)/activity/activity.tcl
CLK_PERIOD ?= 8.55
power_split = python3 scripts/power_split.py $(1) $(2) $(3) $(POWER_DEF) --clock clk=$(CLK_PERIOD) --clock hclk=20

.PHONY: power-split power-split-bad
power-split:
	mkdir -p $(dir $(POWER_SPLIT)) $(BUILD)/power
	$(call power_split,$(POWER_TABLE),$(POWER_ACTIVITY),$(POWER_NETLIST)) --label "$(POWER_LABEL)" \
	  --out $(POWER_SPLIT) > $(BUILD)/power/power_split.log; status=$$?; tail -1 $(BUILD)/power/power_split.log; \
	  exit $$status

# Each bad case changes one input, and must fail with the line that tests/cases/power_bad.py expects.
POWER_BAD ?= $(BUILD)/power_bad
POWER_FAULTS := table_extra clock_cut activity_missing
power-split-bad:
	for fault in $(POWER_FAULTS); do \
	  python3 tests/cases/power_bad.py $$fault $(POWER_TABLE) $(POWER_ACTIVITY) $(POWER_NETLIST) $(POWER_BAD)/$$fault \
	    || exit 1; \
	  ! $(call power_split,$(POWER_BAD)/$$fault/instances.tsv,$(POWER_BAD)/$$fault/activity.tcl,$(POWER_BAD)/$$fault/netlist.v) \
	    > $(POWER_BAD)/$$fault.log 2>&1 || exit 1; \
	  grep -qF "$$(python3 tests/cases/power_bad.py --expect $$fault)" $(POWER_BAD)/$$fault.log \
	    || { tail -5 $(POWER_BAD)/$$fault.log; exit 1; }; \
	  echo "the power split fails on $$fault, as it must"; \
	done

# REVISION B TABLE
# Release 1.0's ECO'd block against revision B, from each run's sign-off report, power split and clock reports.
# make rev-b-table-record copies the table to runs/ once it comes from the runs that are recorded.
TABLE_RELEASE_RUN ?= $(BUILD)/signoff/slc_eco
TABLE_RELEASE_NAME ?= $(notdir $(TABLE_RELEASE_RUN))
TABLE_RELEASE_NETLIST ?= $(ECO_RESULTS)/6_final.v
TABLE_RELEASE_CLOCKS ?= $(BUILD)/routed_eco
TABLE_REV_B_RUN ?= $(BUILD)/signoff/slc_rev_b
TABLE_REV_B_NAME ?= $(notdir $(TABLE_REV_B_RUN))
TABLE_REV_B_NETLIST ?= $(REV_B_DEF:.def=.v)
TABLE_REV_B_CLOCKS ?= $(REV_B)/routed
REV_B_TABLE ?= $(REV_B)/rev_b_table.rst
TABLE_WORK = $(REV_B)/table
# $(call table_split,sign-off folder,routed netlist,rows to write,clk period)
table_split = rm -f $(3); python3 scripts/power_split.py $(1)/power/instances.tsv $(1)/activity/activity.tcl $(2) \
  $(2:.v=.def) --clock clk=$(if $(4),$(4),8.55) --clock hclk=20 --tsv $(3) > $(3:.tsv=.log); status=$$?; tail -1 $(3:.tsv=.log); \
  test $$status = 0
# $(call rev_b_table,revision B's report.json,power split rows,clock report folder,table to write)
rev_b_table = python3 scripts/rev_b_table.py \
  --release $(TABLE_RELEASE_NAME) $(TABLE_RELEASE_RUN)/report.json $(TABLE_WORK)/release.tsv $(TABLE_RELEASE_CLOCKS) \
  --rev-b $(TABLE_REV_B_NAME) $(1) $(2) $(3) --out $(4)

.PHONY: rev-b-table-splits rev-b-table rev-b-table-bad rev-b-table-record
rev-b-table-splits:
	mkdir -p $(TABLE_WORK)
	$(call table_split,$(TABLE_RELEASE_RUN),$(TABLE_RELEASE_NETLIST),$(TABLE_WORK)/release.tsv)
	$(call table_split,$(TABLE_REV_B_RUN),$(TABLE_REV_B_NETLIST),$(TABLE_WORK)/rev_b.tsv)

rev-b-table: rev-b-table-splits
	mkdir -p $(dir $(REV_B_TABLE))
	$(call rev_b_table,$(TABLE_REV_B_RUN)/report.json,$(TABLE_WORK)/rev_b.tsv,$(TABLE_REV_B_CLOCKS),$(REV_B_TABLE))

rev-b-table-record: rev-b-table
	cp $(REV_B_TABLE) runs/rev_b_table.rst

# Revision B against revision C, from each run's sign-off report, power split and clock reports, by the same script.
REV_C_TABLE_WORK = $(REV_C)/table
REV_C_TABLE ?= $(REV_C)/rev_c_table.rst
TABLE_REV_C_RUN ?= $(BUILD)/signoff/slc_rev_c
TABLE_REV_C_NAME ?= $(notdir $(TABLE_REV_C_RUN))
TABLE_REV_C_CLOCKS ?= $(REV_C)/routed

.PHONY: rev-c-table rev-c-table-record
rev-c-table:
	mkdir -p $(REV_C_TABLE_WORK)
	$(call table_split,$(TABLE_REV_B_RUN),$(TABLE_REV_B_NETLIST),$(REV_C_TABLE_WORK)/rev_b.tsv)
	$(call table_split,$(TABLE_REV_C_RUN),$(REV_C_DEF:.def=.v),$(REV_C_TABLE_WORK)/rev_c.tsv,7.407)
	python3 scripts/rev_b_table.py --names "revision B" "revision C" \
	  --release $(TABLE_REV_B_NAME) $(TABLE_REV_B_RUN)/report.json $(REV_C_TABLE_WORK)/rev_b.tsv $(TABLE_REV_B_CLOCKS) \
	  --rev-b $(TABLE_REV_C_NAME) $(TABLE_REV_C_RUN)/report.json $(REV_C_TABLE_WORK)/rev_c.tsv $(TABLE_REV_C_CLOCKS) \
	  --out $(REV_C_TABLE)

rev-c-table-record: rev-c-table
	cp $(REV_C_TABLE) runs/rev_c_table.rst

# Revision B against revision D, by the same script, with the outline, utilization and wires by layer.
REV_D_TABLE_WORK = $(REV_D)/table
REV_D_TABLE ?= $(REV_D)/rev_d_table.rst
TABLE_REV_D_RUN ?= $(BUILD)/signoff/slc_rev_d
TABLE_REV_D_NAME ?= $(notdir $(TABLE_REV_D_RUN))
TABLE_REV_D_CLOCKS ?= $(REV_D)/routed

.PHONY: rev-d-table rev-d-table-record
rev-d-table:
	mkdir -p $(REV_D_TABLE_WORK)
	$(call table_split,$(TABLE_REV_B_RUN),$(TABLE_REV_B_NETLIST),$(REV_D_TABLE_WORK)/rev_b.tsv)
	$(call table_split,$(TABLE_REV_D_RUN),$(REV_D_DEF:.def=.v),$(REV_D_TABLE_WORK)/rev_d.tsv)
	python3 scripts/rev_b_table.py --names "revision B" "revision D" --layout \
	  --release $(TABLE_REV_B_NAME) $(TABLE_REV_B_RUN)/report.json $(REV_D_TABLE_WORK)/rev_b.tsv $(TABLE_REV_B_CLOCKS) \
	  --rev-b $(TABLE_REV_D_NAME) $(TABLE_REV_D_RUN)/report.json $(REV_D_TABLE_WORK)/rev_d.tsv $(TABLE_REV_D_CLOCKS) \
	  --out $(REV_D_TABLE)

rev-d-table-record: rev-d-table
	cp $(REV_D_TABLE) runs/rev_d_table.rst

# Each bad case changes one of revision B's inputs, and must fail with the line that tests/cases/rev_b_table_bad.py
# expects.
TABLE_FAULTS := figure_missing split_part_missing clock_line_missing
rev-b-table-bad: rev-b-table-splits
	for fault in $(TABLE_FAULTS); do \
	  python3 tests/cases/rev_b_table_bad.py $$fault $(TABLE_REV_B_RUN)/report.json $(TABLE_WORK)/rev_b.tsv \
	    $(TABLE_REV_B_CLOCKS) $(TABLE_WORK)/bad/$$fault || exit 1; \
	  ! $(call rev_b_table,$(TABLE_WORK)/bad/$$fault/report.json,$(TABLE_WORK)/bad/$$fault/split.tsv,$(TABLE_WORK)/bad/$$fault,$(TABLE_WORK)/bad/$$fault/table.rst) \
	    > $(TABLE_WORK)/bad/$$fault.log 2>&1 || exit 1; \
	  grep -qF "$$(python3 tests/cases/rev_b_table_bad.py --expect $$fault)" $(TABLE_WORK)/bad/$$fault.log \
	    || { tail -5 $(TABLE_WORK)/bad/$$fault.log; exit 1; }; \
	  echo "the revision B table fails on $$fault, as it must"; \
	done

# KIT UPDATE ECO
# The frozen routed database takes the kit update: its banned cells are replaced at their causes, the touched nets
# are routed again, and the result goes through the flow's final report and GDS merge with the updated views.
ECO_KIT := $(abspath $(BUILD))/kit
# The ECO starts from the frozen design's results, named here whatever level's step is run, since the later levels'
# checks read the ECO'd DEF and would otherwise take their own database as its start.
ECO_START := $(abspath $(FLOW_DIR))/results/ihp-sg13g2/slc/base
ECO_RESULTS := $(abspath $(FLOW_DIR))/results/ihp-sg13g2/slc/eco
ECO_LOGS := $(abspath $(FLOW_DIR))/logs/ihp-sg13g2/slc/eco
ECO_REPORTS := $(abspath $(FLOW_DIR))/reports/ihp-sg13g2/slc/eco
ECO_SLOW_LIBS := $(ECO_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
ECO_FAST_LIBS := $(ECO_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
ECO_TYP_LIBS := $(ECO_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
ECO_KIT_VIEWS := $(ECO_KIT)/banned.txt $(ECO_KIT)/lef/sg13g2_tech.lef $(ECO_KIT)/lef/sg13g2_stdcell.lef \
  $(ECO_KIT)/rcx_patterns.rules $(ECO_KIT)/setRC.tcl \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(ECO_KIT)/lib/sg13g2_stdcell_$(corner).lib)
ECO_KIT_FILES := $(ECO_KIT_VIEWS) $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(ECO_TYP_LIBS)

# make kit writes every view at once.
$(ECO_KIT_VIEWS) $(addprefix $(BUILD)/kit/,lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef rcx_patterns.rules setRC.tcl \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,lib/sg13g2_stdcell_$(corner).lib)): $(BUILD)/kit/changes.txt
	test -f $@

# The flow's last stages read the updated views in place of the platform's.
ECO_FLOW_VARS = FLOW_VARIANT=eco TECH_LEF=$(ECO_KIT)/lef/sg13g2_tech.lef SC_LEF=$(ECO_KIT)/lef/sg13g2_stdcell.lef \
  SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" TYP_LIB_FILES="$(ECO_TYP_LIBS)" \
  LIB_FILES="$(ECO_TYP_LIBS)" RCX_RULES=$(ECO_KIT)/rcx_patterns.rules LAYER_PARASITICS_FILE=$(ECO_KIT)/setRC.tcl

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START)/6_final.odb eco/eco.tcl eco/settings.tcl constraints/slc_func.sdc flow/routing_layers.tcl \
  flow/decap_fill.tcl \
  $(ECO_KIT_FILES)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	ECO_START_ODB=$(ECO_START)/6_final.odb ECO_TECH_LEF=$(ECO_KIT)/lef/sg13g2_tech.lef ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" \
	  ECO_FAST_LIBS="$(ECO_FAST_LIBS)" ECO_BANNED=$(ECO_KIT)/banned.txt ECO_SDC=constraints/slc_func.sdc \
	  ECO_SET_RC=$(ECO_KIT)/setRC.tcl ECO_FLOW=flow ECO_REPORT=$(ECO_REPORTS)/eco.rpt \
	  ECO_DRC_REPORT=$(ECO_REPORTS)/eco_drc.rpt ECO_ODB=$@ \
	  ECO_RCX_MAX=$(ECO_KIT)/rcx_max.rules ECO_RCX_MIN=$(ECO_KIT)/rcx_min.rules ECO_WORK=$(ECO_RESULTS) \
	  $(call pnr_script,eco/eco.tcl,$(ECO_LOGS)/eco.log)
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cat $(ECO_REPORTS)/eco.rpt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) $(ECO_FLOW_VARS) do-6_report do-gds

# The ECO's own check: no banned instance, by kind before and after, every macro at its frozen origin and orientation,
# and the clock ports and the roots of their trees where they were. Each bad case is a copy of the ECO's DEF with
# one fault, and must fail with the line that tests/cases/eco_bad.py expects.
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_FAULTS := banned_left macro_moved root_moved
# $(call check_eco,DEF before,DEF after,more arguments)
check_eco = openroad -exit -no_init -python scripts/check_eco.py --frozen $(1) --eco $(2) \
  --banned $(ECO_KIT)/banned.txt --kit-lef $(ECO_KIT)/lef/sg13g2_tech.lef $(ECO_KIT)/lef/sg13g2_stdcell.lef $(3)

.PHONY: check-eco check-eco-bad
check-eco: $(ECO_DEF)
	$(call check_eco,$(FINAL_DEF),$(ECO_DEF),) > $(BUILD)/check_eco.log 2>&1; status=$$?; grep -v "^\[INFO\|^read " $(BUILD)/check_eco.log; \
	  exit $$status

check-eco-bad: $(ECO_DEF)
	mkdir -p $(BUILD)/check_eco_bad
	for fault in $(ECO_FAULTS); do \
	  python3 tests/cases/eco_bad.py $$fault $(ECO_DEF) $(BUILD)/check_eco_bad/$$fault.def || exit 1; \
	  ! $(call check_eco,$(FINAL_DEF),$(BUILD)/check_eco_bad/$$fault.def,) > $(BUILD)/check_eco_bad/$$fault.log 2>&1 || exit 1; \
	  grep -qF "$$(python3 tests/cases/eco_bad.py --expect $$fault)" $(BUILD)/check_eco_bad/$$fault.log \
	    || { tail -20 $(BUILD)/check_eco_bad/$$fault.log; exit 1; }; \
	  echo "the ECO check fails on $$fault, as it must"; \
	done

$(ECO_DEF): $(ECO_RESULTS)/6_final.gds

eco-fill: $(ECO_RESULTS)/6_filled.gds

# The kit's window rules measure an 800 um window that crosses the notch over its whole area, so the windows
# are measured again here over their part inside the outline: the ECO'd block's by default, revision B's as
# rev-b-density-windows and revision C's as rev-c-density-windows. The bad case is the ECO'd block without its Metal2 fill.
DENSITY_GDS = $(if $(filter base,$(VARIANT)),$(ECO_RESULTS)/6_filled.gds,$(FILLED_GDS))

density-windows: $(DENSITY_GDS)
	python3 scripts/density_windows.py $(DENSITY_GDS) --jobs $(FILL_JOBS)

# The fill script checks its own spacing before it writes; the bad case adds a box near a corner of another.
.PHONY: fill-check-bad
fill-check-bad: $(ECO_RESULTS)/6_filled.gds
	mkdir -p $(BUILD)/fill_bad
	python3 tests/cases/fill_close.py $< $(BUILD)/fill_bad/close.gds
	! python3 scripts/fill_gds.py $(BUILD)/fill_bad/close.gds - --check > $(BUILD)/fill_bad/check.log 2>&1
	grep -q "FILL FAIL" $(BUILD)/fill_bad/check.log
	rm -f $(BUILD)/fill_bad/close.gds
	@echo "the fill check fails on two fill boxes 0.3 um apart at their corners, as it must"

density-windows-bad: $(ECO_RESULTS)/6_filled.gds
	mkdir -p $(BUILD)/density_bad
	python3 tests/cases/drop_fill.py $< $(BUILD)/density_bad/no_metal2_fill.gds
	! python3 scripts/density_windows.py $(BUILD)/density_bad/no_metal2_fill.gds --jobs $(FILL_JOBS) \
	  > $(BUILD)/density_bad/check.log 2>&1
	grep -q "DENSITY WINDOWS FAIL" $(BUILD)/density_bad/check.log
	rm -f $(BUILD)/density_bad/no_metal2_fill.gds
	@echo "the window density check fails on a GDS without Metal2 fill, as it must"

# FILL COUPLING
# No extraction sees the GDS fill, so its coupling is measured against the level's sign-off run, for setup at slow
# and for hold at fast: once as a bound by net and layer added to the sign-off SPEF, and once as the sign-off
# extraction of that corner repeated with the metal fill as ground. Each SPEF is timed as sign-off times it, and the
# report goes to $(LEVEL_DIR)/fill_coupling (make rev-c-fill-coupling for revision C). The measure fails on a GDS
# without fill on a layer, a SPEF line it can't read, a net that the DEF or the SPEF lacks, fill nearer the wires
# than its spacing, and an extraction without fill that differs from the sign-off SPEF. The bad case is a GDS without
# its Metal2 fill.
FILL_COUPLING_DIR = $(LEVEL_DIR)/fill_coupling
FILL_COUPLING_FAST_DIR = $(FILL_COUPLING_DIR)/fast
FILL_COUPLING_DEF ?= $(FINAL_DEF)
FILL_COUPLING_GDS ?= $(FILLED_GDS)
FILL_COUPLING_SPEF ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics/slow_1p08V_125C.spef
FILL_COUPLING_FAST_SPEF ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics/fast_1p32V_m40C.spef
FILL_COUPLING_RULES = $(HANDOFF_KIT)/rcx_max.rules
FILL_COUPLING_FAST_RULES = $(HANDOFF_KIT)/rcx_min.rules
FILL_COUPLING_PATHS := 20
FILL_COUPLING_THREADS := 4

# Checks and SRAM views by corner, as sign-off takes them
FILL_CHECK_slow := setup
FILL_CHECK_fast := hold
FILL_MACRO_CORNER_slow := slow_1p08V_125C
FILL_MACRO_CORNER_fast := fast_1p32V_m55C

# $(call fill_measure,GDS,SPEF,rules,folder)
fill_measure = openroad -exit -no_init -threads 1 -python scripts/fill_coupling.py measure --def $(FILL_COUPLING_DEF) \
  --gds $(1) --spef $(2) --rules $(3) \
  --lef $(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEF) $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) --out $(4)

# $(call fill_timing,corner,SPEF,folder,name,more settings)
fill_timing = { FILL_TECH_LEF=$(HANDOFF_TECH_LEF) FILL_CELL_LEF=$(HANDOFF_CELL_LEF) FILL_CELL_LIB=$(HANDOFF_LIB_$(1)) \
  FILL_MACROS="$(SRAM_MACROS)" FILL_MACRO_CORNER=$(FILL_MACRO_CORNER_$(1)) FILL_CHECK=$(FILL_CHECK_$(1)) \
  FILL_DEF=$(FILL_COUPLING_DEF) FILL_SPEF=$(2) FILL_SDC=$(FUNC_SDC) FILL_PATHS=$(FILL_COUPLING_PATHS) \
  FILL_TABLE=$(3)/paths_$(4).tsv $(5) openroad -exit -no_init -threads $(FILL_COUPLING_THREADS) \
  scripts/fill_coupling.tcl > $(3)/timing_$(4).log 2>&1 || { tail -20 $(3)/timing_$(4).log; false; }; }

# $(call fill_corner,corner,sign-off SPEF,folder)
fill_corner = $(call fill_timing,$(1),$(2),$(3),signoff,) \
  && awk -F'\t' '$$1 == "path" {print $$3}' $(3)/paths_signoff.tsv > $(3)/endpoints.txt \
  && $(call fill_timing,$(1),$(3)/bound.spef,$(3),bound,FILL_ENDPOINTS=$(3)/endpoints.txt) \
  && $(call fill_timing,$(1),$(3)/grounded.spef,$(3),grounded,FILL_ENDPOINTS=$(3)/endpoints.txt)

.PHONY: fill-coupling fill-coupling-bad
fill-coupling: $(FILL_COUPLING_DEF) $(FILL_COUPLING_GDS) $(FILL_COUPLING_SPEF) $(FILL_COUPLING_FAST_SPEF)
	mkdir -p $(FILL_COUPLING_DIR) $(FILL_COUPLING_FAST_DIR)
	$(call fill_measure,$(FILL_COUPLING_GDS),$(FILL_COUPLING_SPEF),$(FILL_COUPLING_RULES),$(FILL_COUPLING_DIR)) \
	  > $(FILL_COUPLING_DIR)/measure.log 2>&1 || { tail -20 $(FILL_COUPLING_DIR)/measure.log; false; }
	$(call fill_corner,slow,$(FILL_COUPLING_SPEF),$(FILL_COUPLING_DIR))
	$(call fill_measure,$(FILL_COUPLING_GDS),$(FILL_COUPLING_FAST_SPEF),$(FILL_COUPLING_FAST_RULES),\
	  $(FILL_COUPLING_FAST_DIR)) > $(FILL_COUPLING_FAST_DIR)/measure.log 2>&1 \
	  || { tail -20 $(FILL_COUPLING_FAST_DIR)/measure.log; false; }
	$(call fill_corner,fast,$(FILL_COUPLING_FAST_SPEF),$(FILL_COUPLING_FAST_DIR))
	python3 scripts/fill_coupling.py report --def $(FILL_COUPLING_DEF) --gds $(FILL_COUPLING_GDS) \
	  --spef $(FILL_COUPLING_SPEF) --fast-spef $(FILL_COUPLING_FAST_SPEF) --paths $(FILL_COUPLING_PATHS) \
	  --out $(FILL_COUPLING_DIR) --fast-out $(FILL_COUPLING_FAST_DIR)

# The ECO'd block of release 1.0, measured the same way from its own sign-off run.
.PHONY: eco-fill-coupling
eco-fill-coupling:
	$(MAKE) fill-coupling FILL_COUPLING_DEF=$(ECO_DEF) FILL_COUPLING_GDS=$(ECO_RESULTS)/6_filled.gds \
	  SIGNOFF_CONFIG=signoff/slc_eco.toml LEVEL_DIR=$(BUILD)/eco_level

fill-coupling-bad: $(FILL_COUPLING_DEF) $(FILL_COUPLING_GDS)
	mkdir -p $(FILL_COUPLING_DIR)/bad
	python3 tests/cases/drop_fill.py $(FILL_COUPLING_GDS) $(FILL_COUPLING_DIR)/bad/no_metal2_fill.gds
	! $(call fill_measure,$(FILL_COUPLING_DIR)/bad/no_metal2_fill.gds,$(FILL_COUPLING_SPEF),$(FILL_COUPLING_RULES),\
	  $(FILL_COUPLING_DIR)/bad) > $(FILL_COUPLING_DIR)/bad/measure.log 2>&1
	grep -q "FILL COUPLING FAIL: no Metal2 fill" $(FILL_COUPLING_DIR)/bad/measure.log
	rm -f $(FILL_COUPLING_DIR)/bad/no_metal2_fill.gds
	@echo "the fill coupling measure fails on a GDS without Metal2 fill, as it must"

# The frozen design's own checks that the ECO can change, again on the ECO'd design: the routed-design check, the
# clock trees with the updated kit, the grid's feed points, and the scan shift and reset from X on its netlist.
ECO_CHECKS := check-kit check-kit-bad check-eco check-eco-bad check-routed-eco routed-clocks-eco feed-points-eco \
  scan-shift-eco reset-x-eco handoff-check handoff-bad
.PHONY: check-routed-eco routed-clocks-eco feed-points-eco scan-shift-eco reset-x-eco

check-routed-eco: $(ECO_DEF)
	$(MAKE) check-routed ROUTED_DIR=$(ECO_RESULTS) ROUTED_SYNTH=$(ORFS_RESULTS)/1_2_yosys.v

routed-clocks-eco: $(ECO_DEF)
	CLOCK_CELL_DIR=$(ECO_KIT)/lib CLOCK_LEF_DIR=$(ECO_KIT)/lef $(MAKE) routed-clocks ROUTED_DIR=$(ECO_RESULTS) \
	  ROUTED_CHECKS=$(BUILD)/routed_eco

feed-points-eco: $(ECO_DEF)
	$(MAKE) feed-points FEED_DEF=$(ECO_DEF) FEED_POINTS=$(BUILD)/feed_points_eco.toml

scan-shift-eco: $(ECO_DEF)
	$(MAKE) scan-shift GATE_NETLIST=$(ECO_RESULTS)/6_final.v GATE_DIR=$(BUILD)/gate_eco

reset-x-eco: $(ECO_DEF)
	$(MAKE) reset-x GATE_NETLIST=$(ECO_RESULTS)/6_final.v GATE_DIR=$(BUILD)/gate_eco

# HAND-OFF VIEWS
# The block as chip integration takes it: the ECO's database with the updated kit. For the frozen design, give
# HANDOFF_VARIANT=base, HANDOFF_CONFIG=signoff/slc.toml, HANDOFF_KIT=$(FLOW_HOME)/platforms/ihp-sg13g2 and
# HANDOFF_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules on the command line.
HANDOFF_VARIANT ?= eco
HANDOFF_RESULTS ?= $(abspath $(FLOW_DIR))/results/ihp-sg13g2/slc/$(HANDOFF_VARIANT)
HANDOFF_CONFIG ?= signoff/slc_eco.toml
HANDOFF_KIT ?= $(BUILD)/kit
HANDOFF_TECH_LEF ?= $(HANDOFF_KIT)/lef/sg13g2_tech.lef
HANDOFF_CELL_LEF ?= $(HANDOFF_KIT)/lef/sg13g2_stdcell.lef
HANDOFF_LIB_slow ?= $(HANDOFF_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_LIB_typ ?= $(HANDOFF_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_LIB_fast ?= $(HANDOFF_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_RULES ?= $(HANDOFF_KIT)/rcx_patterns.rules

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF := $(HANDOFF_RESULTS)/6_final.def
HANDOFF_CORNERS := slow typ fast
SHIFT_CORNERS := slow fast
HANDOFF_MODES := func shift
FUNC_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/slc_$(corner).lib)
SHIFT_MODELS := $(foreach corner,$(SHIFT_CORNERS),$(HANDOFF)/slc_shift_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF)/slc.gds $(HANDOFF)/slc.v $(HANDOFF)/slc.lef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/slc_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/slc_$(corner).spef) $(FUNC_MODELS) $(SHIFT_MODELS)
FROZEN_LEF := $(HANDOFF_WORK)/frozen/slc.lef
FROZEN_ODB ?= $(ORFS_RESULTS)/6_final.odb
# A level in an outline of its own gives HANDOFF_ABSTRACT=layout. No frozen abstract fits it, so its abstract is held
# against its own routed DEF and the technology LEF.
HANDOFF_ABSTRACT ?= frozen
ABSTRACT_REFERENCE := $(if $(filter layout,$(HANDOFF_ABSTRACT)),$(HANDOFF_DEF),$(FROZEN_LEF))
ABSTRACT_AGAINST := $(if $(filter layout,$(HANDOFF_ABSTRACT)),--tech-lef $(HANDOFF_TECH_LEF),--frozen-lef $(FROZEN_LEF))
SLACK_CORNERS := slow fast
slack_names = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SLACK_CORNERS),$(1)_$(mode)_$(corner).tsv))
SLACK_TABLES := $(addprefix $(HANDOFF_WORK)/slack/,$(call slack_names,constraints) $(call slack_names,handoff))
HANDOFF_FAULTS := lef_pin lib_pin slow_as_fast abstract_pin sdc_source shift_arc sdc_budget sdc_offset \
  slack_reference pin_in_notch
ifeq ($(HANDOFF_ABSTRACT),layout)
HANDOFF_FAULTS += pin_layer obstruction_over_pin obstruction_gap
endif

# A change of database or kit on the command line builds every view again. Other targets leave the record alone.
HANDOFF_SETTINGS := $(HANDOFF_WORK)/settings.txt
HANDOFF_SOURCES := $(HANDOFF_RESULTS) $(HANDOFF_CONFIG) $(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_$(corner))) $(HANDOFF_RULES)
ifneq ($(filter handoff% routed-timing $(HANDOFF)/% $(HANDOFF_WORK)/%,$(MAKECMDGOALS)),)
$(shell mkdir -p $(HANDOFF_WORK); echo "$(HANDOFF_SOURCES)" | cmp -s - $(HANDOFF_SETTINGS) \
  || echo "$(HANDOFF_SOURCES)" > $(HANDOFF_SETTINGS))
endif

.PHONY: handoff handoff-check handoff-bad handoff-views routed-timing

handoff-views: $(HANDOFF_VIEWS) $(ABSTRACT_REFERENCE) $(SLACK_TABLES)

# make handoff builds and checks release 1.0's views and then those of revisions B, C, D and E, and the chip's tools
# read each block's views after its check. A later level is one more prefix in HANDOFF_LEVELS.
HANDOFF_LEVELS := rev-b rev-c rev-d rev-e
handoff: handoff-check handoff-read $(if $(filter base,$(VARIANT)),\
  $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff-check $(level)-handoff-read))

# Under make -j too, a block's views are read after their check.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
handoff-read: | handoff-check
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)-handoff-read: | $(level)-handoff-check))
endif

handoff-check: handoff-views
	$(call handoff_check,$(HANDOFF),$(HANDOFF_WORK)/slack)

# The routed design's worst setup and hold in each mode, at slow with maximum RC and at fast with minimum RC, from
# the hand-off's own extraction and the signed-off SDC.
routed-timing: $(filter $(HANDOFF_WORK)/slack/constraints_%,$(SLACK_TABLES))
	for table in $^; do echo "$$(basename $$table .tsv | sed 's/^constraints_//') setup hold: $$(head -1 $$table)"; done
	GATE_TECH_LEF=$(HANDOFF_TECH_LEF) GATE_CELL_LEF=$(HANDOFF_CELL_LEF) GATE_CELL_LIB=$(HANDOFF_LIB_slow) \
	  GATE_MACROS="$(SRAM_MACROS)" GATE_NETLIST=$(HANDOFF)/slc.v GATE_SPEF=$(HANDOFF)/slc_slow.spef \
	  GATE_SDC=$(FUNC_SDC) openroad -exit -no_init -threads $(THREADS) scripts/gate_enable_slack.tcl \
	  > $(HANDOFF_WORK)/gate_enables.log 2>&1 || { tail -5 $(HANDOFF_WORK)/gate_enables.log; false; }
	grep "^clock gate enables" $(HANDOFF_WORK)/gate_enables.log

$(HANDOFF)/slc.gds: $(HANDOFF_RESULTS)/6_filled.gds $(HANDOFF_SETTINGS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/slc.v: $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_SETTINGS)
	mkdir -p $(HANDOFF)
	cp $< $@

# ABSTRACTS
# The frozen design's abstract is the one the chip was planned with, and the hand-off abstract must match it.
$(HANDOFF)/slc.lef: $(HANDOFF_ODB) flow/abstract.tcl $(HANDOFF_SETTINGS)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DRAFT=$(HANDOFF_WORK)/draft.lef HANDOFF_LEF=$@ \
	  $(call pnr_script,flow/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

$(FROZEN_LEF): $(FROZEN_ODB) flow/abstract.tcl
	mkdir -p $(dir $@)
	HANDOFF_ODB=$(FROZEN_ODB) HANDOFF_DRAFT=$(dir $@)draft.lef HANDOFF_LEF=$@ \
	  $(call pnr_script,flow/abstract.tcl,$(dir $@)abstract.log)

# PARASITICS
$(HANDOFF)/slc_%.spef: $(HANDOFF_ODB) $(HANDOFF_RULES) flow/handoff_spef.tcl $(HANDOFF_SETTINGS)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_SPEF=$@ $(call pnr_script,flow/handoff_spef.tcl,$(HANDOFF_WORK)/spef_$*.log)

# CONSTRAINTS
# Each mode's SDC is read as sign-off reads it, on the layout with its slow parasitics, and written out with the
# clock points that the sign-off helper chose, so that it reads without the helper. It runs in openroad as sign-off
# does, because in the router the helper measures the arrivals its own way and picks another register.
$(HANDOFF)/slc_%.sdc: $(SDC_PREFIX)%.sdc $(HANDOFF_DEF) $(HANDOFF)/slc_slow.spef flow/handoff_sdc.tcl \
  $(HANDOFF_SETTINGS)
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_CELL_LEF=$(HANDOFF_CELL_LEF) HANDOFF_CELL_LIB=$(HANDOFF_LIB_slow) \
	  HANDOFF_MACROS="$(SRAM_MACROS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF)/slc_slow.spef \
	  HANDOFF_SOURCE=$< HANDOFF_SDC=$@ openroad -exit -no_init -threads $(THREADS) flow/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; false; }
	grep "budgets count from" $(HANDOFF_WORK)/sdc_$*.log

# The timing models are written without the inputs' driving cell, which write_timing_model would count into every
# arc, so that the chip's own drivers are not counted twice.
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF)/slc_%.sdc
	grep -v "set_driving_cell" $< > $@

# TIMING MODELS
# One session for each corner and mode: functional models at every corner, and shift models at slow and fast for
# the chip's own scan chains.
# $(call timing_model,corner,mode,library name,model)
timing_model = HANDOFF_CORNER=$(1) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF)/slc_$(1).spef \
  HANDOFF_CELL_LIB=$(HANDOFF_LIB_$(1)) HANDOFF_MACROS="$(SRAM_MACROS)" HANDOFF_SDC=$(HANDOFF_WORK)/views_$(2).sdc \
  HANDOFF_LIBRARY=$(3) HANDOFF_LIB=$(4) $(call pnr_script,flow/timing_view.tcl,$(HANDOFF_WORK)/$(3).log)

$(FUNC_MODELS): $(HANDOFF)/slc_%.lib: $(HANDOFF)/slc_%.spef $(HANDOFF_WORK)/views_func.sdc flow/timing_view.tcl \
  $(HANDOFF_SETTINGS)
	$(call timing_model,$*,func,slc_$*,$@)

$(SHIFT_MODELS): $(HANDOFF)/slc_shift_%.lib: $(HANDOFF)/slc_%.spef $(HANDOFF_WORK)/views_shift.sdc \
  flow/timing_view.tcl $(HANDOFF_SETTINGS)
	$(call timing_model,$*,shift,slc_shift_$*,$@)

# SLACK OF THE HAND-OFF SDC
# Each mode on the hand-off netlist and SPEF, once with the signed-off SDC and the helper and once with the hand-off
# SDC alone, at slow and at fast. Each table ends with the reference pin of each clock and its arrivals, and the check
# compares the tables after the shift that the pins give. A table's name holds its mode and corner.
slack_mode = $(firstword $(subst _, ,$(1)))
slack_corner = $(lastword $(subst _, ,$(1)))

# $(call sdc_slack,corner,SDC,table,log,more settings)
sdc_slack = SLACK_CORNER=$(1) SLACK_TECH_LEF=$(HANDOFF_TECH_LEF) SLACK_CELL_LEF=$(HANDOFF_CELL_LEF) \
  SLACK_CELL_LIB=$(HANDOFF_LIB_$(1)) SLACK_MACROS="$(SRAM_MACROS)" SLACK_NETLIST=$(HANDOFF)/slc.v \
  SLACK_SPEF=$(HANDOFF)/slc_$(1).spef SLACK_SDC=$(2) SLACK_TABLE=$(3) $(5) \
  openroad -exit -no_init -threads $(THREADS) scripts/sdc_slack.tcl > $(4) 2>&1 || { tail -20 $(4); false; }

SLACK_INPUTS := $(HANDOFF)/slc.v $(foreach corner,$(SLACK_CORNERS),$(HANDOFF)/slc_$(corner).spef) \
  scripts/sdc_slack.tcl $(HANDOFF_SETTINGS)

$(HANDOFF_WORK)/slack/constraints_%.tsv: $(foreach mode,$(HANDOFF_MODES),$(SDC_PREFIX)$(mode).sdc) $(SLACK_INPUTS)
	mkdir -p $(dir $@)
	$(call sdc_slack,$(call slack_corner,$*),$(SDC_PREFIX)$(call slack_mode,$*).sdc,$@,$(basename $@).log,\
	  SLACK_TREE_BUILT=1)

$(HANDOFF_WORK)/slack/handoff_%.tsv: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/slc_$(mode).sdc) $(SLACK_INPUTS)
	mkdir -p $(dir $@)
	$(call sdc_slack,$(call slack_corner,$*),$(HANDOFF)/slc_$(call slack_mode,$*).sdc,$@,$(basename $@).log,)

# CHECK
# Ports, size, supply pins and obstructions of the abstract and its match with the frozen one or with the routed DEF,
# its shapes against the block's rows of the outline clearance table, the arcs of each model and their order by
# corner, the scan arcs of the shift models, and each SDC with its slack.
# $(call handoff_check,views folder,slack folder)
handoff_check = python3 scripts/check_handoff.py --def $(HANDOFF_DEF) --config $(HANDOFF_CONFIG) --netlist $(1)/slc.v \
  --lef $(1)/slc.lef $(ABSTRACT_AGAINST) --clearance $(CLEARANCE_TABLE) --level $(basename $(notdir $(HANDOFF_CONFIG))) \
  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(1)/slc_$(corner).lib) \
  $(foreach corner,$(SHIFT_CORNERS),--shift-lib $(corner)=$(1)/slc_shift_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(SDC_PREFIX)$(mode).sdc,$(1)/slc_$(mode).sdc \
    $(foreach corner,$(SLACK_CORNERS),\
      --slack $(mode)_$(corner)=$(2)/constraints_$(mode)_$(corner).tsv,$(2)/handoff_$(mode)_$(corner).tsv))

# Each bad case is a copy of the views and slack tables with one fault, and must fail with the line that
# tests/cases/handoff_bad.py expects. A changed SDC is timed again.
handoff-bad: handoff-views
	for fault in $(HANDOFF_FAULTS); do \
	  bad=$(HANDOFF_WORK)/bad/$$fault; \
	  python3 tests/cases/handoff_bad.py $$fault $(HANDOFF) $(HANDOFF_WORK)/slack $$bad || exit 1; \
	  for mode in $$(python3 tests/cases/handoff_bad.py --retime $$fault); do \
	    $(foreach corner,$(SLACK_CORNERS),$(call sdc_slack,$(corner),$$bad/slc_$$mode.sdc,$$bad/handoff_$${mode}_$(corner).tsv,\
	      $$bad/slack_$${mode}_$(corner).log,) || exit 1;) \
	  done; \
	  ! $(call handoff_check,$$bad,$$bad) > $$bad.log 2>&1 || exit 1; \
	  grep -qF "$$(python3 tests/cases/handoff_bad.py --expect $$fault $(HANDOFF_ABSTRACT))" $$bad.log \
	    || { tail -20 $$bad.log; exit 1; }; \
	  grep -q "HANDOFF CHECK FAIL" $$bad.log || exit 1; \
	  echo "the hand-off check fails on $$fault, as it must"; \
	done

# CHIP-LEVEL READ
# The chip's router and timer read the views as handed off. The router places the abstract as the only macro, fixed
# in a die of its bounding box widened on each side by the largest clearance of the outline clearance table there,
# closes the notch to cells and wires, and runs the placement check and a check that no pin reaches into the notch.
# The timer reads each model with the hand-off SDC of its mode through a wrapper that holds the block as its one
# instance, and times the worst path of each port group. Logs and summary.txt go to $(READ_WORK).
OUTLINE_CLEARANCE ?= doc/outline_clearance.csv
OUTLINE_LEVEL ?= $(basename $(notdir $(HANDOFF_CONFIG)))
READ_WORK = $(HANDOFF_WORK)/read
READ_TOP := slc_chip
READ_INSTANCE := u_slc
READ_SESSIONS := $(foreach corner,$(HANDOFF_CORNERS),func_$(corner)) $(foreach corner,$(SHIFT_CORNERS),shift_$(corner))
READ_FAULTS := notch_pin model_group clearance_table clearance_level

# $(call read_timing,views folder,read folder,mode,corner)
read_timing = READ_CELL_LIB=$(HANDOFF_LIB_$(4)) READ_MODEL=$(1)/slc_$(if $(filter shift,$(3)),shift_)$(4).lib \
  READ_WRAPPER=$(2)/$(READ_TOP).v READ_TOP=$(READ_TOP) READ_INSTANCE=$(READ_INSTANCE) READ_SDC=$(1)/slc_$(3).sdc \
  READ_BOUND_SDC=$(2)/bound_$(3)_$(4).sdc READ_MODE=$(3) READ_CORNER=$(4) \
  sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff_timing.tcl > $(2)/timing_$(3)_$(4).log 2>&1

# Every session runs, and the summary fails on any that did not complete.
# $(call handoff_read,views folder,clearance table,read folder)
handoff_read = mkdir -p $(3) \
  && python3 scripts/block_wrapper.py --lef $(1)/slc.lef --module $(READ_TOP) --instance $(READ_INSTANCE) \
    --out $(3)/$(READ_TOP).v \
  && { READ_TECH_LEF=$(HANDOFF_TECH_LEF) READ_CELL_LEF=$(HANDOFF_CELL_LEF) READ_LEF=$(1)/slc.lef \
    READ_WRAPPER=$(3)/$(READ_TOP).v READ_TOP=$(READ_TOP) READ_MACRO=slc READ_INSTANCE=$(READ_INSTANCE) \
    READ_LEVEL=$(OUTLINE_LEVEL) READ_CLEARANCE=$(2) READ_DEF=$(3)/$(READ_TOP).def \
    openroad -exit -no_init -threads $(THREADS) flow/handoff_place.tcl > $(3)/place.log 2>&1; \
    $(foreach session,$(READ_SESSIONS),$(call read_timing,$(1),$(3),$(call slack_mode,$(session)),$(call slack_corner,$(session)));) \
    python3 scripts/handoff_read.py --work $(3) --sessions $(READ_SESSIONS) \
      --name "slc $(HANDOFF_VARIANT) from $(1), clearance of level $(OUTLINE_LEVEL) from $(2)" \
      --references $(HANDOFF_WORK)/slack; }

.PHONY: handoff-read handoff-read-bad

handoff-read:
	$(call handoff_read,$(HANDOFF),$(OUTLINE_CLEARANCE),$(READ_WORK))

# Each bad case is a copy of the views and the clearance table with one fault, and must fail with the line that
# tests/cases/read_bad.py expects.
handoff-read-bad:
	for fault in $(READ_FAULTS); do \
	  bad=$(READ_WORK)/bad/$$fault; \
	  python3 tests/cases/read_bad.py $$fault $(HANDOFF) $(OUTLINE_CLEARANCE) $(OUTLINE_LEVEL) $$bad || exit 1; \
	  ! { $(call handoff_read,$$bad,$$bad/outline_clearance.csv,$$bad); } > $$bad.log 2>&1 || exit 1; \
	  grep -qF "$$(python3 tests/cases/read_bad.py --expect $$fault $$bad/outline_clearance.csv $(OUTLINE_LEVEL))" \
	    $$bad.log $$bad/place.log || { tail -20 $$bad.log; exit 1; }; \
	  grep -q "HANDOFF READ FAIL" $$bad.log || exit 1; \
	  echo "the chip-level read fails on $$fault, as it must"; \
	done

# KIT UPDATE
# The kit after the foundry's cell bans and the process retarget, written into build/kit for the ECO from the views
# that the flow and the sign-off read today. Each ban is a cell-name pattern and the Liberty function that every cell
# it names must have; KIT_BANNED is the list that the rules must come to, which the check holds them to.
KIT := $(BUILD)/kit
KIT_BAD := $(BUILD)/kit_bad
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_BANS := sg13g2_mux2_1:mux2 sg13g2_nand4_1:nand4 sg13g2_nor4_1:nor4 sg13g2_dly*:buffer
KIT_BANNED := sg13g2_mux2_1 sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
KIT_FAULTS := lef_metal3 lef_resistance rules_metal2 rules_missing setrc_clock lib_banned lib_truncated lef_kept \
  rules_max_nominal

.PHONY: kit check-kit check-kit-bad

kit: $(KIT)/changes.txt

$(KIT)/changes.txt: scripts/kit_update.py Makefile
	python3 scripts/kit_update.py --platform $(KIT_PLATFORM) --corners $(KIT_CORNERS) \
	  --ban $(foreach rule,$(KIT_BANS),'$(rule)') --out $(KIT)

# $(call kit_check,kit folder)
kit_check = python3 scripts/check_kit.py --platform $(KIT_PLATFORM) --corners $(KIT_CORNERS) --banned $(KIT_BANNED) \
  --kit $(1)

check-kit: $(KIT)/changes.txt
	$(call kit_check,$(KIT))

# Each bad case is a copy of build/kit with one fault, and must fail with the line that tests/cases/kit_bad.py expects.
check-kit-bad: $(KIT)/changes.txt
	mkdir -p $(KIT_BAD)
	for fault in $(KIT_FAULTS); do \
	  python3 tests/cases/kit_bad.py $$fault $(KIT) $(KIT_BAD)/$$fault --platform $(KIT_PLATFORM) || exit 1; \
	  ! $(call kit_check,$(KIT_BAD)/$$fault) > $(KIT_BAD)/$$fault.log 2>&1 || exit 1; \
	  grep -qF "$$(python3 tests/cases/kit_bad.py --expect $$fault)" $(KIT_BAD)/$$fault.log \
	    || { tail -20 $(KIT_BAD)/$$fault.log; exit 1; }; \
	  grep -q "CHECK KIT FAIL" $(KIT_BAD)/$$fault.log || exit 1; \
	  rm -rf $(KIT_BAD)/$$fault; \
	  echo "the kit check fails on $$fault, as it must"; \
	done

# BENCH FROM RANDOM STARTS
# Every bench run from random two-state starts of the design, so that a register whose reset is missing or does
# not act shows up. The bad case is a copy of the RTL whose R valid register lost its reset.
RANDOM_SEEDS := 1 2 3 4 5 6 7 8
RANDOM_DIR := $(BUILD)/random
random_starts = python3 scripts/random_starts.py --seeds $(RANDOM_SEEDS) --jobs 4 --command '$(BENCH_RANDOM_COMMAND)'

.PHONY: random-starts random-starts-bad

random-starts: $(RTL_FILES)
	$(random_starts) --design $(DESIGN_JSON) --out $(RANDOM_DIR)/$(VARIANT)_good

RANDOM_RBUF = $(filter %/slc_rbuf.sv,$(RTL_FILES))
random-starts-bad: $(RTL_FILES)
	mkdir -p $(RANDOM_DIR)/$(VARIANT)_bad
	python3 tests/cases/unreset_rvalid.py $(RANDOM_RBUF) $(RANDOM_DIR)/$(VARIANT)_bad/slc_rbuf.sv
	! $(random_starts) --design $(DESIGN_JSON) --out $(RANDOM_DIR)/$(VARIANT)_bad \
	  --rtl $(subst $(RANDOM_RBUF),$(RANDOM_DIR)/$(VARIANT)_bad/slc_rbuf.sv,$(RTL_FILES)) \
	  > $(RANDOM_DIR)/$(VARIANT)_bad/check.log 2>&1
	grep -q "RANDOM STARTS FAIL" $(RANDOM_DIR)/$(VARIANT)_bad/check.log
	@echo "the random-start bench fails on an R valid register without reset, as it must"

# REVISION B
# Revision B's RTL is release 1.0's frozen rtl/ with one patch a unit from rev_b/, applied to a copy in build/rev_b/rtl,
# which design_rev_b.json names. A file without a patch is copied as it is.
REV_B := $(BUILD)/rev_b
REV_B_RTL_DIR := $(REV_B)/rtl
REV_B_RTL := $(patsubst rtl/%,$(REV_B_RTL_DIR)/%,$(wildcard rtl/*.sv))

.PHONY: rev-b-rtl
rev-b-rtl: $(REV_B_RTL)

# A patch that is added or changed remakes its file. patch writes to its standard output, because it refuses an
# output path through a symbolic link, and build/ is one.
.SECONDEXPANSION:
$(REV_B_RTL_DIR)/%.sv: rtl/%.sv $$(wildcard rev_b/$$*.patch)
	mkdir -p $(REV_B_RTL_DIR)
	if [ -f rev_b/$*.patch ]; then patch --quiet --reject-file=- --output=- $< rev_b/$*.patch > $@.new; \
	  else cp $< $@.new; fi
	mv $@.new $@

# Revision B's synthesis and layout are release 1.0's steps on the updated kit, with revision B's RTL and the flow
# settings of flow/config_rev_b.mk. Any step of the frozen design runs for revision B as rev-b-STEP (rev-b-synth,
# rev-b-placed, rev-b-final, rev-b-check-routed and so on), each in folders of its own.
REV_B_VARS = VARIANT=rev_b FLOW_CONFIG=flow/config_rev_b.mk DESIGN_JSON=design_rev_b.json SYNTH_DIR=$(REV_B)/synth \
  SIGNOFF_CONFIG=signoff/slc_rev_b.toml \
  SYNTH_KIT=$(abspath $(KIT)) SYNTH_KIT_STAMP="$(addprefix $(KIT)/,$(REV_B_SYNTH_VIEWS))" \
  EQUIV_DIR=$(REV_B)/equivalence GATE_DIR=$(REV_B)/gate \
  ROUTED_CHECKS=$(REV_B)/routed FEED_POINTS=$(REV_B)/feed_points.toml HANDOFF_VARIANT=rev_b \
  HANDOFF_CONFIG=signoff/slc_rev_b.toml HANDOFF=$(REV_B)/handoff HANDOFF_WORK=$(REV_B)/handoff_work \
  FROZEN_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_CELL_DIR=$(abspath $(KIT))/lib CLOCK_LEF_DIR=$(abspath $(KIT))/lef \
  FLOW_VARIANT_VARS="SLC_KIT=$(abspath $(KIT)) RCX_RULES=$(abspath $(KIT))/rcx_patterns.rules" \
  LEVEL_BEFORE_DEF=$(ECO_DEF) LEVEL_DIR=$(REV_B)

# The kit update rewrites only the views that change, so these views date the synthesis.
REV_B_SYNTH_VIEWS := lib/sg13g2_stdcell_slow_1p08V_125C.lib lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef

rev-b-%:
	$(MAKE) $* $(REV_B_VARS)

# A revision's own check of cells and macros: no banned instance, every macro at the origin and orientation of the
# layout that the revision replaces (LEVEL_BEFORE_DEF), and the clock ports where they were. The trees are built
# anew, so their roots are not compared. Each bad case is a copy of the revision's DEF with one fault. Run it as
# rev-b-check-cells or rev-c-check-cells.
REV_B_DEF := $(abspath $(FLOW_DIR))/results/ihp-sg13g2/slc/rev_b/6_final.def
LEVEL_BEFORE_DEF ?= $(ECO_DEF)
LEVEL_DIR ?= $(REV_B)
LEVEL_CELL_FAULTS := banned_left macro_moved

.PHONY: check-cells check-cells-bad
check-cells: $(LEVEL_BEFORE_DEF) $(FINAL_DEF)
	mkdir -p $(LEVEL_DIR)
	$(call check_eco,$(LEVEL_BEFORE_DEF),$(FINAL_DEF),--rebuilt-tree) > $(LEVEL_DIR)/check_cells.log 2>&1; status=$$?; \
	  grep -v "^\[INFO\|^read " $(LEVEL_DIR)/check_cells.log; exit $$status

check-cells-bad: $(LEVEL_BEFORE_DEF) $(FINAL_DEF)
	mkdir -p $(LEVEL_DIR)/check_cells_bad
	for fault in $(LEVEL_CELL_FAULTS); do \
	  python3 tests/cases/eco_bad.py $$fault $(FINAL_DEF) $(LEVEL_DIR)/check_cells_bad/$$fault.def || exit 1; \
	  ! $(call check_eco,$(LEVEL_BEFORE_DEF),$(LEVEL_DIR)/check_cells_bad/$$fault.def,--rebuilt-tree) \
	    > $(LEVEL_DIR)/check_cells_bad/$$fault.log 2>&1 || exit 1; \
	  grep -qF "$$(python3 tests/cases/eco_bad.py --expect $$fault)" $(LEVEL_DIR)/check_cells_bad/$$fault.log \
	    || { tail -20 $(LEVEL_DIR)/check_cells_bad/$$fault.log; exit 1; }; \
	  echo "the cell check of $(VARIANT) fails on $$fault, as it must"; \
	done

# Revision B's own checks, as on the ECO'd block, after its layout: the cell and macro check, the routed-design and
# clock checks, the feed points, the scan shift and reset from X on its netlist, the bench from random starts on its
# RTL, the equivalence proof of its routed netlist, its routed timing at the sign-off's RC, and its hand-off views
# with their check and bad cases.
REV_B_CHECKS := rev-b-check-cells rev-b-check-cells-bad rev-b-check-routed rev-b-routed-clocks rev-b-feed-points \
  rev-b-scan-shift rev-b-reset-x rev-b-random-starts rev-b-random-starts-bad rev-b-equivalence-routed \
  rev-b-routed-timing rev-b-handoff-check rev-b-handoff-bad

.PHONY: ci-function-rev-b

# Revision B's function checks on the patched copy.
ci-function-rev-b: kit
	$(MAKE) rev-b-rtl
	signoff run signoff/slc_rev_b.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/slc_rev_b.ci

# REVISION C
# Revision C's RTL is revision B's copy with one patch a unit from rev_c/, applied to a copy in build/rev_c/rtl, which
# design_rev_c.json names. A file without a patch is copied as it is.
REV_C := $(BUILD)/rev_c
REV_C_RTL_DIR := $(REV_C)/rtl
REV_C_RTL := $(patsubst rtl/%,$(REV_C_RTL_DIR)/%,$(wildcard rtl/*.sv))
REV_C_RESULTS = $(abspath $(FLOW_DIR))/results/ihp-sg13g2/slc/$(REV_C_VARIANT)
REV_C_DEF = $(REV_C_RESULTS)/6_final.def

.PHONY: rev-c-rtl
rev-c-rtl: $(REV_C_RTL)

$(REV_C_RTL_DIR)/%.sv: $(REV_B_RTL_DIR)/%.sv $$(wildcard rev_c/$$*.patch)
	mkdir -p $(REV_C_RTL_DIR)
	if [ -f rev_c/$*.patch ]; then patch --quiet --reject-file=- --output=- $< rev_c/$*.patch > $@.new; \
	  else cp $< $@.new; fi
	mv $@.new $@

# Revision C's synthesis and layout are revision B's steps at its own period, with the constraints of
# constraints/slc_rev_c_*.sdc and the flow settings of flow/config_rev_c.mk. Any step runs for revision C as
# rev-c-STEP, each in folders of its own.
REV_C_VARIANT ?= rev_c
REV_C_VARS = VARIANT=$(REV_C_VARIANT) FLOW_CONFIG=flow/config_rev_c.mk DESIGN_JSON=design_rev_c.json SYNTH_DIR=$(REV_C)/synth \
  SIGNOFF_CONFIG=signoff/slc_rev_c.toml SDC_PREFIX=constraints/slc_rev_c_ CLK_PERIOD=7.407 \
  SYNTH_KIT=$(abspath $(KIT)) SYNTH_KIT_STAMP="$(addprefix $(KIT)/,$(REV_B_SYNTH_VIEWS))" \
  EQUIV_DIR=$(REV_C)/equivalence GATE_DIR=$(REV_C)/gate \
  ROUTED_CHECKS=$(REV_C)/routed FEED_POINTS=$(REV_C)/feed_points.toml HANDOFF_VARIANT=$(REV_C_VARIANT) \
  HANDOFF_CONFIG=signoff/slc_rev_c.toml HANDOFF=$(REV_C)/handoff HANDOFF_WORK=$(REV_C)/handoff_work \
  FROZEN_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_CELL_DIR=$(abspath $(KIT))/lib CLOCK_LEF_DIR=$(abspath $(KIT))/lef \
  FLOW_VARIANT_VARS="SLC_KIT=$(abspath $(KIT)) RCX_RULES=$(abspath $(KIT))/rcx_patterns.rules" \
  LEVEL_BEFORE_DEF=$(REV_B_DEF) LEVEL_DIR=$(REV_C) CLOCK_SKEW_BOUND=0.15 \
  POWER_RUN=$(BUILD)/signoff/slc_rev_c POWER_NETLIST=$(REV_C_RESULTS)/6_final.v POWER_SPLIT=$(REV_C)/power_split.rst \
  POWER_BAD=$(REV_C)/power_bad

rev-c-%:
	$(MAKE) $* $(REV_C_VARS)

# Revision C's own checks, revision B's on its layout and RTL, each with its bad cases: cells and macros against
# revision B, the routed-design check, the clocks with the skew held to 0.15 ns at slow, the feed points, the scan
# shift and reset from X on its netlist, the bench from random starts, the equivalence proof of its routed netlist,
# its routed timing, its power by part from its sign-off run, and its hand-off views.
REV_C_CHECKS := rev-c-check-cells rev-c-check-cells-bad rev-c-check-routed rev-c-check-routed-bad rev-c-routed-clocks \
  rev-c-routed-clocks-bad rev-c-feed-points rev-c-feed-points-bad rev-c-scan-shift rev-c-scan-shift-bad rev-c-reset-x \
  rev-c-reset-x-bad rev-c-random-starts rev-c-random-starts-bad rev-c-equivalence-routed rev-c-routed-timing \
  rev-c-handoff-check rev-c-handoff-bad
# Power by part and the fill coupling need the level's sign-off run, so they run after it.
REV_C_POWER_CHECKS := rev-c-power-split rev-c-power-split-bad rev-c-fill-coupling rev-c-fill-coupling-bad

# Revision C's function checks on its patched copy: lock, design and bench at 7.407 ns.
.PHONY: ci-function-rev-c
ci-function-rev-c: kit
	$(MAKE) rev-c-rtl
	signoff run signoff/slc_rev_c.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/slc_rev_c.ci

# The layout picture of revision B, in 64 colours, as of the ECO'd design.
.PHONY: rev-b-picture
rev-b-picture: $(REV_B_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(FLOW_DIR) PICTURE_DEF=$(REV_B_DEF) PICTURE_NAME=routed_rev_b \
	  openroad -exit -no_init flow/route_picture.tcl > $(FLOW_DIR)/routed_rev_b_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/routed_rev_b_picture.log; false; }

runs/routed_rev_b.png: rev-b-picture
	convert $(FLOW_DIR)/routed_rev_b.png -colors 64 $@

# The layout picture of revision C, in 64 colours, as of revision B.
.PHONY: rev-c-picture
rev-c-picture: $(REV_C_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(FLOW_DIR) PICTURE_DEF=$(REV_C_DEF) PICTURE_NAME=routed_rev_c \
	  openroad -exit -no_init flow/route_picture.tcl > $(FLOW_DIR)/routed_rev_c_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/routed_rev_c_picture.log; false; }

runs/routed_rev_c.png: rev-c-picture
	convert $(FLOW_DIR)/routed_rev_c.png -colors 64 $@

# The equivalence proof on the routed netlist. Sign-off's own comparison of revision B leaves the newly gated
# registers and the SRAM data inputs to random simulation, so the routed netlist is proved here as well.
.PHONY: equivalence-routed
equivalence-routed: $(ORFS_RESULTS)/6_final.v $(NETLIST)
	$(call equivalence_proof,$<,$(EQUIV_DIR)_routed)

# REVISION D
# Revision D is revision B laid out again in the chip's compact L outline. Its RTL is revision B's copy with the
# patches of rev_d/ applied after rev_b/'s, written to build/rev_d/rtl, which design_rev_d.json names; without a
# patch a file is copied as it is.
REV_D := $(BUILD)/rev_d
REV_D_RTL_DIR := $(REV_D)/rtl
REV_D_RTL := $(patsubst rtl/%,$(REV_D_RTL_DIR)/%,$(wildcard rtl/*.sv))
REV_D_VARIANT ?= rev_d
REV_D_RESULTS = $(abspath $(FLOW_DIR))/results/ihp-sg13g2/slc/$(REV_D_VARIANT)
REV_D_DEF = $(REV_D_RESULTS)/6_final.def

.PHONY: rev-d-rtl
rev-d-rtl: $(REV_D_RTL)

$(REV_D_RTL_DIR)/%.sv: $(REV_B_RTL_DIR)/%.sv $$(wildcard rev_d/$$*.patch)
	mkdir -p $(REV_D_RTL_DIR)
	if [ -f rev_d/$*.patch ]; then patch --quiet --reject-file=- --output=- $< rev_d/$*.patch > $@.new; \
	  else cp $< $@.new; fi
	mv $@.new $@

# The tree builder kept its lowest clusters within about 60 um here and gave 44 clock gates a driver each, against
# 159 um and 3 in revision B's layout, so the clusters may span 300 um (rev-d-2).
REV_D_CLUSTER_SPAN := 300

# Bad cases of its plan, as tests/cases/plan_bad.py makes them
REV_D_PLAN_FAULTS := channel_ab macro_rotated macro_outside banks_in_row south_layer south_order strap_pin notch_pin \
  span_cell outline blocked_rows

# Revision D's synthesis and layout are revision B's steps with the floorplan of flow/config_rev_d.mk. Any step runs
# for revision D as rev-d-STEP, each in folders of its own. Its floorplan and routed checks take the macro plan from
# that file and hold the pins to revision B's order along each edge, from revision B's placed DEF, whose pins are
# those of its routed one.
REV_D_VARS = VARIANT=$(REV_D_VARIANT) FLOW_CONFIG=flow/config_rev_d.mk DESIGN_JSON=design_rev_d.json SYNTH_DIR=$(REV_D)/synth \
  SIGNOFF_CONFIG=signoff/slc_rev_d.toml \
  SYNTH_KIT=$(abspath $(KIT)) SYNTH_KIT_STAMP="$(addprefix $(KIT)/,$(REV_B_SYNTH_VIEWS))" \
  EQUIV_DIR=$(REV_D)/equivalence GATE_DIR=$(REV_D)/gate \
  ROUTED_CHECKS=$(REV_D)/routed FEED_POINTS=$(REV_D)/feed_points.toml HANDOFF_VARIANT=$(REV_D_VARIANT) \
  HANDOFF_CONFIG=signoff/slc_rev_d.toml HANDOFF=$(REV_D)/handoff HANDOFF_WORK=$(REV_D)/handoff_work \
  HANDOFF_ABSTRACT=layout CLOCK_CELL_DIR=$(abspath $(KIT))/lib CLOCK_LEF_DIR=$(abspath $(KIT))/lef \
  FLOW_VARIANT_VARS="SLC_KIT=$(abspath $(KIT)) RCX_RULES=$(abspath $(KIT))/rcx_patterns.rules" \
  LEVEL_BEFORE_DEF=$(REV_B_DEF) LEVEL_DIR=$(REV_D) CLOCK_SKEW_BOUND=0.20 CTS_CLUSTER_SPAN=$(REV_D_CLUSTER_SPAN) \
  FEED_COMMITTED=signoff/slc_rev_d.power.toml FEED_EXPECT="VDD=109 VSS=97" \
  PIN_ORDER_DEF=$(abspath $(FLOW_DIR))/rev_b_placed.def FLOORPLAN_BAD=$(REV_D)/floorplan_bad \
  PLAN_FAULTS="$(REV_D_PLAN_FAULTS)" \
  POWER_RUN=$(BUILD)/signoff/slc_rev_d POWER_NETLIST=$(REV_D_RESULTS)/6_final.v POWER_SPLIT=$(REV_D)/power_split.rst \
  POWER_BAD=$(REV_D)/power_bad

rev-d-%:
	$(MAKE) $* $(REV_D_VARS)

# Revision D's own checks, each with its bad cases: the floorplan and routed-design checks of its own plan (macros,
# outline and utilization, channel AB, pin edges, layers and order, chains and routing layers), the clocks with the
# skew held to 0.20 ns at slow, its own feed points, the scan shift and reset from X on its netlist, the equivalence
# proof of its routed netlist, its routed timing and its hand-off views. Random starts and mutants would repeat
# revision B's, since the RTL is the same, so they don't run for revision D.
REV_D_CHECKS := rev-d-check-floorplan rev-d-check-floorplan-bad rev-d-check-routed rev-d-check-routed-bad \
  rev-d-routed-clocks rev-d-routed-clocks-bad rev-d-feed-points rev-d-feed-points-bad rev-d-scan-shift \
  rev-d-scan-shift-bad rev-d-reset-x rev-d-reset-x-bad rev-d-equivalence-routed rev-d-routed-timing \
  rev-d-handoff-check rev-d-handoff-bad
# Power by part and the fill coupling need the level's sign-off run, so they run after it.
REV_D_POWER_CHECKS := rev-d-power-split rev-d-power-split-bad rev-d-fill-coupling rev-d-fill-coupling-bad

# The layout picture of revision D, in 64 colours, as of revisions B and C.
.PHONY: rev-d-picture-routed
rev-d-picture-routed: $(REV_D_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(FLOW_DIR) PICTURE_DEF=$(REV_D_DEF) PICTURE_NAME=routed_rev_d \
	  openroad -exit -no_init flow/route_picture.tcl > $(FLOW_DIR)/routed_rev_d_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/routed_rev_d_picture.log; false; }

runs/routed_rev_d.png: rev-d-picture-routed
	convert $(FLOW_DIR)/routed_rev_d.png -colors 64 $@

# Revision D's function checks on its copy of revision B's RTL: lock, design and bench at 8.55 ns.
.PHONY: ci-function-rev-d
ci-function-rev-d: kit
	$(MAKE) rev-d-rtl
	signoff run signoff/slc_rev_d.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/slc_rev_d.ci

# REVISION E
# Revision E is revision D with every shape inside the outline: its core is the L inset by one row at the horizontal
# edges and three sites at the vertical ones (flow/config_rev_e.mk). Its RTL is revision B's copy with the patches
# of rev_e/ applied after rev_b/'s, written to build/rev_e/rtl, which design_rev_e.json names.
REV_E := $(BUILD)/rev_e
REV_E_RTL_DIR := $(REV_E)/rtl
REV_E_RTL := $(patsubst rtl/%,$(REV_E_RTL_DIR)/%,$(wildcard rtl/*.sv))
REV_E_VARIANT ?= rev_e
REV_E_RESULTS = $(abspath $(FLOW_DIR))/results/ihp-sg13g2/slc/$(REV_E_VARIANT)
REV_E_DEF = $(REV_E_RESULTS)/6_final.def

.PHONY: rev-e-rtl
rev-e-rtl: $(REV_E_RTL)

$(REV_E_RTL_DIR)/%.sv: $(REV_B_RTL_DIR)/%.sv $$(wildcard rev_e/$$*.patch)
	mkdir -p $(REV_E_RTL_DIR)
	if [ -f rev_e/$*.patch ]; then patch --quiet --reject-file=- --output=- $< rev_e/$*.patch > $@.new; \
	  else cp $< $@.new; fi
	mv $@.new $@

REV_E_CLUSTER_SPAN := $(REV_D_CLUSTER_SPAN)

# Bad cases of its plan: revision D's, and a macro, the rows and pins that leave the margin
REV_E_PLAN_FAULTS := $(REV_D_PLAN_FAULTS) macro_on_edge core_is_die core_off_grid notch_pin_core west_pin_core

# Revision E's steps are revision D's with the floorplan of flow/config_rev_e.mk, each in folders of its own, so
# that make rev-e-long-paths reports the long paths at placement. Its floorplan and routed checks take the margin
# from that file and hold the rows and macros to the core, and the pins to the die's edges and revision B's order.
REV_E_VARS = VARIANT=$(REV_E_VARIANT) FLOW_CONFIG=flow/config_rev_e.mk DESIGN_JSON=design_rev_e.json SYNTH_DIR=$(REV_E)/synth \
  SIGNOFF_CONFIG=signoff/slc_rev_e.toml \
  SYNTH_KIT=$(abspath $(KIT)) SYNTH_KIT_STAMP="$(addprefix $(KIT)/,$(REV_B_SYNTH_VIEWS))" \
  EQUIV_DIR=$(REV_E)/equivalence GATE_DIR=$(REV_E)/gate \
  ROUTED_CHECKS=$(REV_E)/routed FEED_POINTS=$(REV_E)/feed_points.toml HANDOFF_VARIANT=$(REV_E_VARIANT) \
  HANDOFF_CONFIG=signoff/slc_rev_e.toml HANDOFF=$(REV_E)/handoff HANDOFF_WORK=$(REV_E)/handoff_work \
  HANDOFF_ABSTRACT=layout CLOCK_CELL_DIR=$(abspath $(KIT))/lib CLOCK_LEF_DIR=$(abspath $(KIT))/lef \
  FLOW_VARIANT_VARS="SLC_KIT=$(abspath $(KIT)) RCX_RULES=$(abspath $(KIT))/rcx_patterns.rules" \
  LEVEL_BEFORE_DEF=$(REV_D_DEF) LEVEL_DIR=$(REV_E) CLOCK_SKEW_BOUND=0.20 CTS_CLUSTER_SPAN=$(REV_E_CLUSTER_SPAN) \
  FEED_COMMITTED=signoff/slc_rev_e.power.toml FEED_EXPECT="VDD=109 VSS=97" \
  PIN_ORDER_DEF=$(abspath $(FLOW_DIR))/rev_b_placed.def FLOORPLAN_BAD=$(REV_E)/floorplan_bad \
  PLAN_FAULTS="$(REV_E_PLAN_FAULTS)" \
  POWER_RUN=$(BUILD)/signoff/slc_rev_e POWER_NETLIST=$(REV_E_RESULTS)/6_final.v POWER_SPLIT=$(REV_E)/power_split.rst \
  POWER_BAD=$(REV_E)/power_bad

rev-e-%:
	$(MAKE) $* $(REV_E_VARS)

# Revision E's own checks, revision D's with its bad cases and those of the margin.
REV_E_CHECKS := rev-e-check-floorplan rev-e-check-floorplan-bad rev-e-check-routed rev-e-check-routed-bad \
  rev-e-routed-clocks rev-e-routed-clocks-bad rev-e-feed-points rev-e-feed-points-bad rev-e-scan-shift \
  rev-e-scan-shift-bad rev-e-reset-x rev-e-reset-x-bad rev-e-equivalence-routed rev-e-routed-timing \
  rev-e-handoff-check rev-e-handoff-bad rev-e-outline-clearance-require rev-e-outline-clearance-bad
# Power by part and the fill coupling need the level's sign-off run, so they run after it.
REV_E_POWER_CHECKS := rev-e-power-split rev-e-power-split-bad rev-e-fill-coupling rev-e-fill-coupling-bad

# The layout picture of revision E, in 64 colours, as of revision D.
.PHONY: rev-e-picture-routed
rev-e-picture-routed: $(REV_E_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(FLOW_DIR) PICTURE_DEF=$(REV_E_DEF) PICTURE_NAME=routed_rev_e \
	  openroad -exit -no_init flow/route_picture.tcl > $(FLOW_DIR)/routed_rev_e_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/routed_rev_e_picture.log; false; }

runs/routed_rev_e.png: rev-e-picture-routed
	convert $(FLOW_DIR)/routed_rev_e.png -colors 64 $@

# Revision E's function checks on its copy of revision B's RTL: lock, design and bench at 8.55 ns.
.PHONY: ci-function-rev-e
ci-function-rev-e: kit
	$(MAKE) rev-e-rtl
	signoff run signoff/slc_rev_e.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/slc_rev_e.ci

# Revision D against revision E from their sign-off runs, power splits and clock reports. The table is committed as
# runs/rev_e_table.rst by make rev-e-table-record.
REV_E_TABLE_WORK = $(REV_E)/table
REV_E_TABLE ?= $(REV_E)/rev_e_table.rst
TABLE_REV_E_RUN ?= $(BUILD)/signoff/slc_rev_e
TABLE_REV_E_NAME ?= $(notdir $(TABLE_REV_E_RUN))
TABLE_REV_E_CLOCKS ?= $(REV_E)/routed

.PHONY: rev-e-table rev-e-table-record
rev-e-table:
	mkdir -p $(REV_E_TABLE_WORK)
	$(call table_split,$(TABLE_REV_D_RUN),$(REV_D_DEF:.def=.v),$(REV_E_TABLE_WORK)/rev_d.tsv)
	$(call table_split,$(TABLE_REV_E_RUN),$(REV_E_DEF:.def=.v),$(REV_E_TABLE_WORK)/rev_e.tsv)
	python3 scripts/rev_b_table.py --names "revision D" "revision E" --layout \
	  --release $(TABLE_REV_D_NAME) $(TABLE_REV_D_RUN)/report.json $(REV_E_TABLE_WORK)/rev_d.tsv $(TABLE_REV_D_CLOCKS) \
	  --rev-b $(TABLE_REV_E_NAME) $(TABLE_REV_E_RUN)/report.json $(REV_E_TABLE_WORK)/rev_e.tsv $(TABLE_REV_E_CLOCKS) \
	  --out $(REV_E_TABLE)

rev-e-table-record: rev-e-table
	cp $(REV_E_TABLE) runs/rev_e_table.rst
