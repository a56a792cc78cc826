# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
TOOL_THREADS := $(THREADS)

# SYNTHESIS
# $(call synthesize,netlist,stages folder,QUEUE_DEPTH,log)
synthesize = PLATFORM_DIR=$(SYNTH_KIT) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) \
  $(FUNC_SDC) $(RTL_FILES) > $(4) 2>&1 || { tail -20 $(4); false; }

# LAYOUT
# The flow runs on the router's own binary. Its seed and effort are pinned, so that a run repeats.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) PNR_SEED=1 PNR_EFFORT=normal CTS_ARGS="$(CTS_TOOL_ARGS)"

# The router's tree builder takes the flow's CTS_ARGS in place of its cluster size, so that is
# given again. It builds the latency set on the SRAM clock pins as a branch of its own (-latency_as_skew), and
# without -max_skew it would spend skew on the data paths and move the port registers off the mean arrival.
CTS_MAX_SKEW ?= 0.3
# A level can widen the span of the lowest clusters (CTS_CLUSTER_SPAN, um) beyond the builder's own.
CTS_CLUSTER_SPAN ?=
CTS_TOOL_ARGS = -sink_clustering_size 8 -max_skew $(CTS_MAX_SKEW) -latency_as_skew \
  $(if $(CTS_CLUSTER_SPAN),-sink_clustering_max_diameter $(CTS_CLUSTER_SPAN))

# $(call pnr_script,script,log) runs a plain OpenROAD script, with the environment given before it.
pnr_script = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# EQUIVALENCE
# The reference is the RTL as read, without the scan outputs; the candidate is the last netlist of the flow with
# its scan outputs taken off.
EQUIV_DIR = $(BUILD)/equivalence

# $(call equivalence_proof,netlist,folder)
equivalence_proof = tools/equivalence.sh $(1) $(2) $(SYNTH_DIR)/stages $(QUEUE_DEPTH) $(TOOL_THREADS) $(RTL_FILES)

equivalence: $(FLOW_NETLIST) $(NETLIST)
	$(call equivalence_proof,$(FLOW_NETLIST),$(EQUIV_DIR))

# A copy of the netlist with one gate changed must fail the proof.
equivalence-bad: $(FLOW_NETLIST) $(NETLIST)
	mkdir -p $(BUILD)/equivalence_bad
	python3 tests/cases/swap_gate.py $(FLOW_NETLIST) $(BUILD)/equivalence_bad/changed.v
	! tools/equivalence.sh $(BUILD)/equivalence_bad/changed.v $(BUILD)/equivalence_bad/run $(SYNTH_DIR)/stages $(QUEUE_DEPTH) \
	  $(TOOL_THREADS) $(RTL_FILES) > $(BUILD)/equivalence_bad/check.log 2>&1
	grep -q "NOT-EQUIVALENT" $(BUILD)/equivalence_bad/check.log
	@echo "the equivalence check fails on a netlist with one gate changed, as it must"

# GATE-LEVEL SIMULATION
# A netlist runs from X on the kit's cell models with their specify blocks off, and its macros on the testbench's
# SRAM models. The netlist has no timescale of its own.
SIM_EXE ?= poppy
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# $(call gate_sim,testbench,netlist,log,more arguments) prints the log and keeps the simulator's exit status.
gate_sim = { $(SIM_EXE) sim -nospecify --timescale 1ns/10ps --threads $(TOOL_THREADS) --top $(1) tb/gate/$(1).sv $(2) \
  $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v -f tb/gate/gate.f $(4) > $(3) 2>&1; \
  status=$$?; cat $(3); test $$status -eq 0; }

# BENCH FROM RANDOM STARTS
# The command that scripts/random_starts.py fills in for each seed and run: every register and memory of the design
# starts at a random two-state value.
BENCH_RANDOM_COMMAND = $(SIM_EXE) sim --threads 1 --build-threads 1 --two-state=random:{seed} --two-state-module slc \
  --top slc_tb {rtl} $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v -f tb/slc_tb.f {plusargs} > {log} 2>&1

# RESET EDGES
# $(call reset_edges,RTL files,log) runs the RTL bench of resets between clock edges, prints the log and keeps the
# simulator's exit status.
reset_edges = { $(SIM_EXE) sim --threads 1 --build-threads 1 --timescale 1ns/1ps --top reset_edge_tb tb/reset_edge_tb.sv \
  $(1) $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v -f tb/gate/gate.f > $(2) 2>&1; \
  status=$$?; cat $(2); test $$status -eq 0; }
