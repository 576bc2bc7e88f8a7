# Simulator commands of the project's own checks, included by the top Makefile

CHECK_THREADS := 2

# Scan shift of a placed netlist: $(1) folder holding netlist.v and
# chains.svh, $(2) cell and macro models, $(3) further netlists, $(4) set
# for the top level
define scan_shift
	cd $(1) && $(POPPY) sim -nospecify -I . $(if $(4),-DLEVEL_TOP) $(2) $(3) netlist.v \
	  $(PROJECT)/tb/scan/scan_shift_tb.sv --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +seed=1 \
	  > sim.log 2>&1; status=$$?; grep -E "^(scan shift|PASS|FAIL)" sim.log | head -12; \
	  test $$status -eq 0 && grep -q "^PASS: scan shift" sim.log \
	  || { echo "FAIL: scan shift of $(notdir $(1)), exit $$status, see $(1)/sim.log"; exit 1; }
endef

# Four-state simulation of the RTL with idle inputs and a burst of traffic:
# $(1) folder, $(2) sources
define control_x
	mkdir -p $(1)
	$(POPPY) sim -notimingchecks $(2) $(PROJECT)/scripts/checks/control_x_tb.sv \
	  --top control_x_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +seed=1 > $(1)/sim.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(1)/sim.log | head -22; \
	  test $$status -eq 0 && grep -q "^PASS: control outputs" $(1)/sim.log \
	  || { echo "FAIL: control outputs, exit $$status, see $(1)/sim.log"; exit 1; }
endef
