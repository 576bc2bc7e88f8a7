# Tool commands of the implementation flow, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

TOOLS_DIR := $(PROJECT)/tools

# Synthesis: $(1) level, $(2) top module, $(3) black boxes
define synthesize
	mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(2) \
	SYNTH_OUT=$(BUILD)/$(1)/synth \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	SYNTH_SOURCES="$(RTL_$(1))" \
	SYNTH_BLACKBOXES="$(3)" \
	SYNTH_SDC=$(PROJECT)/constraints/$(1)/func.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1)
	grep -E "FLOW-04[012]" $(BUILD)/$(1)/synth/synth.log | tail -3
endef

# laypnr's tree builder spends skew on setup wherever no limit bounds it, and
# a partition's clock has to arrive evenly at every register on a port path.
BEAM_CTS_TOOL_ARGS := -max_skew 0.15

# The top's trees below the H-tree get the same bound, and the trunk and arms
# keep to their layers by laypnr's own net setting.
TOP_CTS_TOOL_ARGS := -max_skew 0.15
TOP_TRUNK_LAYERS_TCL := $(TOOLS_DIR)/trunk_layers.tcl

# The top's estimates follow the extraction rules, by laypnr's forecast model,
# and its tree is balanced once more on the routed layout, where laypnr's
# follow_edits routes the pads that the balance adds or takes away.
TOP_ESTIMATE_TCL := $(TOOLS_DIR)/estimate_rules.tcl
TOP_ROUTED_BALANCE_TCL := $(TOOLS_DIR)/routed_balance.tcl

# Layout stages run the OpenROAD flow scripts on laypnr.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	PROJECT=$(PROJECT) WORK_HOME=$(BUILD)/$(1) \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk

# Database to DEF: $(1) database, $(2) DEF
define write_def
	DB_IN=$(1) DEF_OUT=$(2) $(LAYPNR) -exit -no_init -threads $(THREADS) $(PROJECT)/flow/scripts/write_def.tcl > $(2).log 2>&1
endef

# One laypnr script on a saved database: $(1) script, $(2) log
define run_pnr_script
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# Fails where a constraint named nothing in a stage's log: $(1) log folder
define no_unmatched_constraints
	! grep -hE "STA-(0349|0363|0364|0366|0471|0473)" $(1)/*.log
endef

# Equivalence of a placed netlist with the RTL: $(1) level, $(2) database,
# $(3) libraries, $(4) clocks, $(5) constants, $(6) extra job lines
define equivalence
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	DB_IN=$(2) REMOVE_PORTS='scan_out*' NETLIST_OUT=$(BUILD)/$(1)/equiv/in/placed.v \
	$(call run_pnr_script,$(PROJECT)/flow/scripts/write_netlist.tcl,$(BUILD)/$(1)/equiv/netlist.log)
	$(GATESYN) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	  --remove-port scan_out --findings $(BUILD)/$(1)/equiv/in/findings.txt \
	  -o $(BUILD)/$(1)/equiv/in/ref.v $(RTL_$(1)) > $(BUILD)/$(1)/equiv/ref.log 2>&1
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(4),'$(clock)'))|" \
	  -e "s|@CONSTANTS@|$(5)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@EXTRA@|$(6)|" \
	  $(TOOLS_DIR)/equiv.yaml > $(BUILD)/$(1)/equiv/job.yaml
	cd $$(realpath $(BUILD)/$(1)/equiv) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict" run.log; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# Simulation: $(1) file list, $(2) testbench top, $(3) seed
define simulate
	$(POPPY) sim -f $(1) --top $(2) --seed $(3)
endef
