# Project checks beside sign-off: scan shift, reset, Vt mix and utilization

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
