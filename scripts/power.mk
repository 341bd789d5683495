# Idle and quarter-load power against full load, from gate-level runs of the testbench at TT

POWER_DIR ?= build/power
POWER_NETLIST ?= $(BUILD)/final.v
# The kit has one set of extraction rules, so the final SPEF serves TT too
POWER_SPEF ?= $(BUILD)/final.spef
# A development run names a database instead of the SPEF, and its parasitics are estimated from placement.
POWER_ODB ?=
POWER_THREADS ?= 1
POWER_FAULTS ?= tests/cases/power_swapped_activity.tcl

POWER_RUNS := workload quarter idle
POWER_ACTIVITY := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).vcd)
POWER_SIM := $(POWER_DIR)/sim/power_sim
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
MACRO_MODELS := $(wildcard tb/models/*.v)
POWER_ENV = POWER_DIR=$(POWER_DIR) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_ODB=$(POWER_ODB) \
	POWER_THREADS=$(POWER_THREADS)

.PHONY: check-power-ratios check-power-ratios-fails power-inputs power-netlist

# Inputs, checked before the long steps
power-inputs:
	@test -n "$(POWER_PERIOD_NS)" -a -n "$(BENCH_FILES)" || { echo "POWER FAIL design no clock period or bench files from $(DESIGN_JSON)"; exit 1; }
	@test -f $(POWER_NETLIST) || { echo "POWER FAIL netlist $(POWER_NETLIST) is missing"; exit 1; }
	@if [ -n "$(POWER_ODB)" ]; then \
		test -f $(POWER_ODB) || { echo "POWER FAIL database $(POWER_ODB) is missing"; exit 1; }; \
	else \
		test -f $(POWER_SPEF) || { echo "POWER FAIL spef $(POWER_SPEF) is missing"; exit 1; }; \
	fi

# Netlist of a database, for a development run
power-netlist:
	@test -n "$(POWER_ODB)" || { echo "power-netlist needs POWER_ODB"; exit 1; }
	@mkdir -p $(dir $(POWER_NETLIST))
	POWER_ODB=$(POWER_ODB) POWER_NETLIST=$(POWER_NETLIST) timeout 600 $(OPENROAD) scripts/power_netlist.tcl

# Cell models from the kit, never kept in the repository
$(POWER_DIR)/cells.v: scripts/power_cells.tcl flow/settings/common.tcl
	@mkdir -p $(@D)
	POWER_DIR=$(POWER_DIR) TMPDIR=/tmp timeout 600 $(YOSYS) -q -c scripts/power_cells.tcl > $(POWER_DIR)/cells.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/cells.log; exit 1; }
	@cat $(POWER_DIR)/cells.log

# The simulation is built again when the content of the netlist or of any source changes.
$(POWER_DIR)/sim.inputs: $(POWER_DIR)/cells.v $(BENCH_FILES) $(MACRO_MODELS) scripts/power_window.sv power-inputs FORCE
	@sha256sum $(POWER_NETLIST) $(filter-out power-inputs FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Built as the bench is, with tracing and the window top added. The C++ is compiled at -O1, and at -O0
# outside the model's evaluation: the bench's tests become one coroutine of about 100,000 lines, which
# took 11 minutes alone at the default -Os.
$(POWER_SIM): $(POWER_DIR)/sim.inputs
	@rm -rf $(POWER_DIR)/sim
	timeout 3600 verilator --binary --timing -j 4 --threads 1 --trace-vcd --trace-underscore \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
		-Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module te_power_top \
		-Mdir $(POWER_DIR)/sim -o power_sim \
		$(BENCH_FILES) $(MACRO_MODELS) $(POWER_DIR)/cells.v $(POWER_NETLIST) scripts/power_window.sv \
		> $(POWER_DIR)/compile.log 2>&1 || { grep -m 20 "%Error" $(POWER_DIR)/compile.log; tail -5 $(POWER_DIR)/compile.log; exit 1; }
	@grep "Verilator: Walltime" $(POWER_DIR)/compile.log

# One run each, cut to the window that the bench prints
$(POWER_DIR)/%.vcd: $(POWER_SIM) scripts/power_trim.py
	@rm -f $@
	timeout 1800 $(POWER_SIM) +test=$* +period_ns=$(POWER_PERIOD_NS) +dump=$@ > $(POWER_DIR)/$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(POWER_DIR)/$*.log; exit 1; }
	python3 scripts/power_trim.py $(POWER_DIR)/$*.log $@ || { rm -f $@; exit 1; }

# Power of each run in its own session, then the ratios
check-power-ratios: power-inputs $(POWER_ACTIVITY)
	@for run in $(POWER_RUNS); do \
		rm -f $(POWER_DIR)/$$run.power; \
		$(POWER_ENV) POWER_RESULTS=$(POWER_DIR) POWER_RUN=$$run FAULTS= \
			timeout 3600 $(OPENROAD) scripts/power_run.tcl > $(POWER_DIR)/$$run.power.log 2>&1 & \
	done; wait
	@grep -h "^POWER" $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.log) || true
	@tclsh scripts/power_ratios.tcl $(POWER_DIR) > $(POWER_DIR)/power_ratios.rpt; status=$$?; \
		cat $(POWER_DIR)/power_ratios.rpt; exit $$status

# The check must fail on the case's inputs, with every failure that the case expects
check-power-ratios-fails: power-inputs $(POWER_ACTIVITY)
	@mkdir -p $(POWER_DIR)/faults
	@for run in $(POWER_RUNS); do \
		rm -f $(POWER_DIR)/faults/$$run.power; \
		$(POWER_ENV) POWER_RESULTS=$(POWER_DIR)/faults POWER_RUN=$$run FAULTS=$(POWER_FAULTS) \
			timeout 3600 $(OPENROAD) scripts/power_run.tcl > $(POWER_DIR)/faults/$$run.power.log 2>&1 & \
	done; wait
	@tclsh scripts/power_ratios.tcl $(POWER_DIR)/faults > $(POWER_DIR)/faults/power_ratios.rpt; status=$$?; \
	grep "^POWER" $(POWER_DIR)/faults/power_ratios.rpt; \
	if [ $$status -eq 0 ]; then echo "the check passed the case $(POWER_FAULTS)"; exit 1; fi; \
	for expected in $$(sed -n 's/^# expect: //p' $(POWER_FAULTS)); do \
		grep -q "^POWER FAIL $$expected " $(POWER_DIR)/faults/power_ratios.rpt \
			|| { echo "the check missed the fault $$expected"; exit 1; }; \
	done; echo "check-power-ratios caught every fault of $(POWER_FAULTS)"
