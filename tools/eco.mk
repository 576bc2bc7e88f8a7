# Tool commands of the calibration ECO, included by the top Makefile

# Synthesis of the patched RTL, with the release's script and settings:
# $(1) output folder, $(2) sources
define eco_synthesize
	mkdir -p $(1)
	SYNTH_TOP=dpm_top SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_SOURCES="$(2)" \
	SYNTH_BLACKBOXES=dpm_beam SYNTH_SDC=$(PROJECT)/constraints/dpm_top/func.sdc SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
	grep -E "FLOW-040" $(1)/synth.log | tail -1
endef

# One ECO script in laypnr: $(1) script, $(2) log
define eco_script
	$(LAYPNR) -exit -no_init -threads $(TOP_THREADS) $(1) > $(2) 2>&1 || (grep -E "^eco:|Error|FAIL" $(2) | tail -20; exit 1)
endef

# Route of the listed nets with every other net held. Pins that laypnr's
# router names as walled in (DRT-9911) or without an access point (DRT-0073,
# each pin in a DRT-0074 warning) go to walled.txt and end the attempt, for
# the patch to hold their nets; where it ends with violations, the held nets
# next to them (the boxes of its violation report) join the list and the
# route runs again: $(1) folder holding in.def and nets.txt
define eco_route
	@export LEFS="$(ECO_LEFS)" PROJECT_DIR=$(PROJECT); rm -f $(1)/walled.txt; for round in 1 2 3 4; do \
	  if DEF_IN=$(1)/in.def NETS_FILE=$(1)/nets.txt START_DEF=$(ECO_START_DEF) DEF_OUT=$(1)/scratch.def THREADS=$(TOP_THREADS) \
	    ROUTE_ADJUSTMENT=$(ECO_ROUTE_ADJUSTMENT) ROUTE_TIME_LIMIT=$(ECO_ROUTE_TIME_LIMIT) FREE_DISTANCE=$(ECO_FREE_DISTANCE) \
	    ARM_KEEPOUT=$(ECO_ARM_KEEPOUT) ARM_KEEPOUT_LENGTH=$(ECO_ARM_KEEPOUT_LENGTH) \
	    $(LAYPNR) -exit -no_init -threads $(TOP_THREADS) $(PROJECT)/flow/eco/route_changed.tcl > $(1)/route_$$round.log 2>&1; then \
	    grep "^route_changed:" $(1)/route_$$round.log; exit 0; fi; \
	  { grep -o "No access point for [^ ]*" $(1)/route_$$round.log | awk '{print $$5}'; \
	    grep "DRT-9911" $(1)/route_$$round.log | sed 's/.*fixed wires: //' | tr ' ' '\n'; } | grep . | sort -u > $(1)/walled.txt; \
	  if [ -s $(1)/walled.txt ]; then echo "route round $$round: $$(wc -l < $(1)/walled.txt) pins walled in or without access"; exit 1; fi; \
	  if grep -q "detailed route left" $(1)/route_$$round.log; then \
	    sed -n 's/.*bbox = (\([0-9.]*\), \([0-9.]*\)) - (\([0-9.]*\), \([0-9.]*\)).*/\1 \2 \3 \4/p' $(1)/scratch.drc.rpt > $(1)/places.txt; \
	  else grep -E "FAIL|ERROR|Error" $(1)/route_$$round.log | tail -5; exit 1; fi; \
	  echo "route round $$round: $$(wc -l < $(1)/places.txt) violations left"; \
	  DEF_IN=$(1)/in.def PLACES_FILE=$(1)/places.txt MARGIN=$$((round * 1000)) NETS_FILE=$(1)/nets.txt HELD_NETS="$(ECO_HELD_NETS)" \
	    BLOCKERS_OUT=$(1)/blockers.txt DEF_OUT=$(1)/in.def \
	    $(LAYPNR) -exit -no_init -threads $(TOP_THREADS) $(PROJECT)/flow/eco/unblock.tcl > $(1)/unblock_$$round.log 2>&1 \
	    || { tail -3 $(1)/unblock_$$round.log; exit 1; }; \
	done; echo "the route did not close in four rounds"; exit 1
endef

# Final report and GDS of the ECO top in the flow's own stages
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) PROJECT=$(PROJECT) WORK_HOME=$(ECO) \
	DESIGN_CONFIG=$(PROJECT)/flow/eco/config.mk FLOW_VARIANT=cal

# The released testbench, unchanged, on the patched RTL: each run of the
# released design description in the simulator, judged by its last line.
# $(1) folder, $(2) sources
define eco_released_bench
	@mkdir -p $(1); status=0; \
	$(PYTHON) -c 'import json; [print(run) for run in json.load(open("designs/dpm_top.json"))["bench"]["plusargs"]]' > $(1)/runs.txt; \
	index=0; while read -r run; do index=$$((index + 1)); \
	  $(POPPY) sim $(2) $(SRAM_MODELS) $(KIT_CELL_MODELS) tb/dpm_tb_model.sv tb/dpm_tb_stimulus.sv tb/dpm_tb.sv \
	    --top dpm_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $$run +period_ns=9.71 > $(1)/run_$$index.log 2>&1; \
	  if tail -1 $(1)/run_$$index.log | grep -q "^BENCH PASS"; then echo "PASS $$run"; else echo "FAIL $$run, see $(1)/run_$$index.log"; status=1; fi; \
	done < $(1)/runs.txt; exit $$status
endef

# The patched netlist against a reference, with the release's settings for
# the top: $(1) folder, $(2) database, $(3) reference sources or netlist
define eco_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	DB_IN=$(2) REMOVE_PORTS='scan_out*' NETLIST_OUT=$(1)/in/placed.v \
	$(call run_pnr_script,$(PROJECT)/flow/scripts/write_netlist.tcl,$(1)/netlist.log)
	$(GATESYN) ref --top dpm_top $(foreach lib,$(LIBS_dpm_top),--lib $(lib)) $(foreach box,$(BLACKBOXES_dpm_top),--blackbox $(box)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	cp -r $(ECO)/synth/stages $(1)/in/stages
	sed -e "s|@TOP@|dpm_top|" -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_dpm_top),'$(lib)'))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS_dpm_top),'$(clock)'))|" \
	  -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS_dpm_top)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@EXTRA@|$(EQUIV_EXTRA_dpm_top)|" \
	  $(TOOLS_DIR)/equiv.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict" run.log; exit $$status
endef
