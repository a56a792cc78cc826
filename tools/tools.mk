# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
TOOL_THREADS := $(THREADS)

# SYNTHESIS
# $(call synthesize,netlist,stages folder,QUEUE_DEPTH,log)
synthesize = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) \
  constraints/slc_func.sdc $(RTL_FILES) > $(4) 2>&1 || { tail -20 $(4); false; }

# LAYOUT
# The flow runs on the router's own binary. Its seed and effort are pinned, so that a run repeats.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) PNR_SEED=1 PNR_EFFORT=normal

# $(call pnr_script,script,log) runs a plain OpenROAD script, with the environment given before it.
pnr_script = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# EQUIVALENCE
# The reference is the RTL as read, without the scan outputs; the candidate is the last netlist of the flow with
# its scan outputs taken off. The checker refuses links and inputs in its own folder, so it runs in the real
# build folder with the inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

equivalence: $(FLOW_NETLIST) $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top slc $(if $(filter-out default,$(QUEUE_DEPTH)),-G QUEUE_DEPTH=$(QUEUE_DEPTH)) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --threads $(TOOL_THREADS) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; false; }
	python3 scripts/remove_ports.py $(FLOW_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
