# Project checks beside sign-off: scan shift, reset, Vt mix, utilization and the 24-entry bench

PYTHON ?= python3
CHECK_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
CHECK_JOBS ?= 4
NETLIST ?= $(BUILD)/final.v
RESET_NETLIST ?= $(BUILD)/synth.v
PLACED_ODB := $(BUILD)/placed.odb
FINAL_ODB := $(BUILD)/final.odb
SCAN_FAULTS := swap-si stuck-se
RESET_FAULTS := gate-closed valid-unreset

.PHONY: check-scan check-scan-fails check-reset-x check-reset-x-fails check-vt check-vt-fails \
	check-utilization check-utilization-fails

# Netlist of the placed design, for the scan shift before the final netlist exists
$(BUILD)/placed.v: $(PLACED_ODB) scripts/write_netlist.tcl
	DATABASE=$< NETLIST=$@ timeout 900 $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(BUILD)/placed_netlist.log 2>&1 \
		|| { tail -20 $(BUILD)/placed_netlist.log; exit 1; }

check-scan: $(NETLIST)
	timeout 3600 $(PYTHON) scripts/scan_shift.py $< --work $(BUILD)/scan_shift --jobs $(CHECK_JOBS)

check-reset-x: $(RESET_NETLIST)
	timeout 3600 $(PYTHON) scripts/reset_x.py $< --work $(BUILD)/reset_x

# The final database is checked beside the placed one, and fails the check while it is missing
check-vt: $(PLACED_ODB)
	@status=0; for database in $(PLACED_ODB) $(FINAL_ODB); do \
		DATABASE=$$database timeout 900 $(CHECK_OPENROAD) scripts/check_vt.tcl || status=1; \
	done; exit $$status

check-utilization: $(PLACED_ODB)
	@status=0; \
	DATABASE=$(PLACED_ODB) STAGE=placed timeout 900 $(CHECK_OPENROAD) scripts/check_utilization.tcl || status=1; \
	DATABASE=$(FINAL_ODB) STAGE=final timeout 900 $(CHECK_OPENROAD) scripts/check_utilization.tcl || status=1; \
	exit $$status

# Each check must fail on the faults of its case, with the lines that the case expects
check-scan-fails: $(NETLIST)
	@mkdir -p $(BUILD)/faults
	@for fault in $(SCAN_FAULTS); do \
		$(PYTHON) tests/cases/netlist_faults.py $$fault $< $(BUILD)/faults/$$fault.v || exit 1; \
		timeout 3600 $(PYTHON) scripts/scan_shift.py $(BUILD)/faults/$$fault.v --work $(BUILD)/faults/scan_$$fault \
			--jobs $(CHECK_JOBS) > $(BUILD)/faults/scan_$$fault.log 2>&1; \
		status=$$?; grep "^SCAN FAIL" $(BUILD)/faults/scan_$$fault.log; \
		if [ $$status -eq 0 ]; then echo "check-scan passed the fault $$fault"; exit 1; fi; \
		$(PYTHON) tests/cases/netlist_faults.py --expect $$fault $(BUILD)/faults/scan_$$fault.log || exit 1; \
	done

check-reset-x-fails: $(RESET_NETLIST)
	@mkdir -p $(BUILD)/faults
	@for fault in $(RESET_FAULTS); do \
		$(PYTHON) tests/cases/netlist_faults.py $$fault $< $(BUILD)/faults/$$fault.v || exit 1; \
		timeout 3600 $(PYTHON) scripts/reset_x.py $(BUILD)/faults/$$fault.v --work $(BUILD)/faults/reset_$$fault \
			> $(BUILD)/faults/reset_$$fault.log 2>&1; \
		status=$$?; grep "^RESET-X FAIL" $(BUILD)/faults/reset_$$fault.log; \
		if [ $$status -eq 0 ]; then echo "check-reset-x passed the fault $$fault"; exit 1; fi; \
		$(PYTHON) tests/cases/netlist_faults.py --expect $$fault $(BUILD)/faults/reset_$$fault.log || exit 1; \
	done

check-vt-fails: $(PLACED_ODB)
	@DATABASE=$< FAULTS=tests/cases/vt_faults.tcl timeout 900 $(CHECK_OPENROAD) scripts/check_vt.tcl \
		> $(BUILD)/check_vt_faults.log 2>&1; \
	status=$$?; grep "^VT FAIL" $(BUILD)/check_vt_faults.log; \
	if [ $$status -eq 0 ]; then echo "check-vt passed a design with faults"; exit 1; fi; \
	grep -q "^VT FAIL $(notdir $<): SLVT" $(BUILD)/check_vt_faults.log \
		|| { echo "check-vt failed for another reason than the faults"; exit 1; }; \
	echo "check-vt caught the faults of its case"

check-utilization-fails: $(PLACED_ODB)
	@DATABASE=$< STAGE=placed FAULTS=tests/cases/utilization_faults.tcl timeout 900 $(CHECK_OPENROAD) \
		scripts/check_utilization.tcl > $(BUILD)/check_utilization_faults.log 2>&1; \
	status=$$?; grep "^UTILIZATION FAIL" $(BUILD)/check_utilization_faults.log; \
	if [ $$status -eq 0 ]; then echo "check-utilization passed a design with faults"; exit 1; fi; \
	grep -q "^UTILIZATION FAIL $(notdir $<): .* of the core" $(BUILD)/check_utilization_faults.log \
		|| { echo "check-utilization failed for another reason than the faults"; exit 1; }; \
	echo "check-utilization caught the faults of its case"

# The misses run, with the whole summary-set sweep, on a build of 24 tracking entries, the most that
# the specification allows. The bench sets no parameter, so it is built against a copy of the top
# whose default is changed. One thread and a fixed seed keep the run repeatable. The bench's processes
# take minutes to compile optimized, far longer than the unoptimized run takes.
VERILATOR ?= verilator
BENCH_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_TOP ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])' 2>/dev/null)
ENTRIES24 := $(BUILD)/bench_entries24
ENTRIES24_RUN := +test=misses +summary_set_sweep +miss_scaling

.PHONY: bench-entries24
bench-entries24:
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)" || { echo "no RTL or bench files from $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(ENTRIES24)
	sed 's/^\(\s*parameter int MISS_ENTRIES = \)[0-9]\+$$/\124/' rtl/$(DESIGN).sv > $(ENTRIES24)/$(DESIGN).sv
	@test $$(grep -c 'parameter int MISS_ENTRIES = 24$$' $(ENTRIES24)/$(DESIGN).sv) -eq 1 \
		|| { echo "rtl/$(DESIGN).sv has no single MISS_ENTRIES default to change"; exit 1; }
	$(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); from gate_sim import ICG_MODEL; print(ICG_MODEL.format(name="ICGx2_ASAP7_75t_R"))' \
		> $(ENTRIES24)/clock_gate.v
	timeout 1800 $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --threads 1 -j 8 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" \
		--Mdir $(ENTRIES24)/obj --top-module $(BENCH_TOP) -o bench \
		$(ENTRIES24)/clock_gate.v $(wildcard tb/models/*.v) $(filter-out rtl/$(DESIGN).sv,$(RTL_FILES)) \
		$(ENTRIES24)/$(DESIGN).sv $(BENCH_FILES) > $(ENTRIES24)/build.log 2>&1 \
		|| { tail -30 $(ENTRIES24)/build.log; exit 1; }
	@timeout 600 $(ENTRIES24)/obj/bench +verilator+seed+1 $(ENTRIES24_RUN) +period_ns=1.0 > $(ENTRIES24)/misses.log 2>&1; \
	status=$$?; grep -E "^(tracking entries|uniform pages|miss scaling|BENCH)" $(ENTRIES24)/misses.log; \
	last=$$(grep -v '^- ' $(ENTRIES24)/misses.log | grep . | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ] || [ $$status -ne 0 ]; then \
		echo "bench-entries24: the run ($(ENTRIES24_RUN)) ended in '$$last', exit $$status, see $(ENTRIES24)/misses.log"; exit 1; \
	fi; echo "bench-entries24: the run ($(ENTRIES24_RUN)) passed on 24 tracking entries"
