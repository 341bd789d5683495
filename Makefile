# Tag engine implementation

DESIGN := tag_engine
BUILD ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit

LIBRARIES := flow/libraries.tcl flow/settings/common.tcl
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/settings/synth.tcl flow/settings/common.tcl
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/floorplan.tcl flow/settings/floorplan.tcl constraints/func.sdc $(LIBRARIES)
PDN_INPUTS := $(BUILD)/floorplan.odb flow/pdn.tcl flow/settings/pdn.tcl constraints/func.sdc $(LIBRARIES)
PLACE_INPUTS := $(BUILD)/pdn.odb flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/settings/place.tcl \
	flow/settings/floorplan.tcl constraints/func.sdc $(LIBRARIES)
IR_INPUTS := $(BUILD)/pdn.odb flow/ir_floorplan.tcl flow/settings/pdn.tcl flow/settings/place.tcl constraints/func.sdc $(LIBRARIES)
CTS_INPUTS := $(BUILD)/placed.odb flow/cts.tcl flow/clock_eco.tcl flow/settings/eco.tcl flow/slack.tcl flow/settings/cts.tcl flow/settings/place.tcl flow/settings/floorplan.tcl \
	constraints/func.sdc $(LIBRARIES)
GLOBAL_ROUTE_INPUTS := $(BUILD)/cts.odb flow/global_route.tcl flow/slack.tcl flow/settings/route.tcl \
	flow/settings/place.tcl constraints/func.sdc $(LIBRARIES)
ROUTE_INPUTS := $(BUILD)/global_route.odb flow/detail_route.tcl flow/settings/route.tcl $(LIBRARIES)
EXTRACT_INPUTS := $(BUILD)/routed.odb flow/extract.tcl $(LIBRARIES)
ECO_INPUTS = $(BUILD)/routed.odb $(BUILD)/routed.spef $(ECO_SCRIPTS)
ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/clock_eco.tcl flow/slew_eco.tcl flow/spef_merge.py flow/slack.tcl flow/settings/route.tcl \
	flow/settings/place.tcl flow/settings/eco.tcl constraints/func.sdc constraints/shift.sdc $(LIBRARIES)
ECO2_INPUTS := $(BUILD)/eco.odb $(BUILD)/eco_after.spef $(ECO_SCRIPTS)
ECO3_INPUTS := $(BUILD)/eco2.odb $(BUILD)/eco2_after.spef $(ECO_SCRIPTS)
ECO4_INPUTS := $(BUILD)/eco3.odb $(BUILD)/eco3_after.spef $(ECO_SCRIPTS)
# The final views come from the first ECO round's database; FINAL_SOURCE names another, such as
# a later round's (make eco2, eco3, eco4) or the routed one
FINAL_SOURCE ?= $(BUILD)/eco.odb
FINAL_INPUTS := $(FINAL_SOURCE) flow/finish.tcl flow/settings/route.tcl flow/settings/finish.tcl $(LIBRARIES)
GDS_INPUTS := $(BUILD)/final.def flow/gds.sh flow/settings/common.tcl

.PHONY: synth floorplan pdn place ir cts global_route route eco eco2 eco3 eco4 eco-macro-clock final gds check-floorplan check-floorplan-fails check-power-sources-fails FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
ir: $(BUILD)/ir_floorplan.rpt
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
eco2: $(BUILD)/eco2.odb
eco3: $(BUILD)/eco3.odb
eco4: $(BUILD)/eco4.odb
eco-macro-clock: $(BUILD)/eco_macro_clock.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# A stage runs again when the content of its inputs changes, whatever their dates. Each stage keeps the
# hashes of its inputs in a stamp that is rewritten, and so dated, only when they differ.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.inputs: $(SYNTH_INPUTS)
$(BUILD)/floorplan.inputs: $(FLOORPLAN_INPUTS)
$(BUILD)/pdn.inputs: $(PDN_INPUTS)
$(BUILD)/place.inputs: $(PLACE_INPUTS)
$(BUILD)/ir.inputs: $(IR_INPUTS)
$(BUILD)/cts.inputs: $(CTS_INPUTS)
$(BUILD)/global_route.inputs: $(GLOBAL_ROUTE_INPUTS)
$(BUILD)/route.inputs: $(ROUTE_INPUTS)
$(BUILD)/extract.inputs: $(EXTRACT_INPUTS)
$(BUILD)/eco.inputs: $(ECO_INPUTS)
$(BUILD)/eco2.inputs: $(ECO2_INPUTS)
$(BUILD)/eco3.inputs: $(ECO3_INPUTS)
$(BUILD)/eco4.inputs: $(ECO4_INPUTS)
$(BUILD)/final.inputs: $(FINAL_INPUTS)
$(BUILD)/gds.inputs: $(GDS_INPUTS)

# Stages
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@test -n "$(RTL_FILES)" || { echo "no RTL files from $(DESIGN_JSON)"; exit 1; }
	BUILD_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" timeout 3600 $(YOSYS) -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 \
		|| { tail -30 $(BUILD)/synth.log; exit 1; }
	@grep -E "Number of cells|Chip area" $(BUILD)/synth_stat.txt | tail -2

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	BUILD_DIR=$(BUILD) timeout 1800 $(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
		|| { tail -30 $(BUILD)/floorplan.log; exit 1; }
	@grep -E "^Outline|^Clock bank" $(BUILD)/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	BUILD_DIR=$(BUILD) timeout 1800 $(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 \
		|| { tail -30 $(BUILD)/pdn.log; exit 1; }
	@grep -E "bump pads" $(BUILD)/pdn.log
	python3 scripts/power_sources.py --check $(BUILD)/power_sources.txt signoff/tag_engine.toml

$(BUILD)/placed.odb: $(BUILD)/place.inputs
	BUILD_DIR=$(BUILD) timeout 5400 $(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 \
		|| { tail -30 $(BUILD)/place.log; exit 1; }
	@grep -E "^Timing|^Design area|^Scan swap" $(BUILD)/place.log

$(BUILD)/ir_floorplan.rpt: $(BUILD)/ir.inputs
	BUILD_DIR=$(BUILD) timeout 3600 $(OPENROAD) flow/ir_floorplan.tcl > $(BUILD)/ir_floorplan.log 2>&1 \
		|| { tail -30 $(BUILD)/ir_floorplan.log; exit 1; }
	@cat $@

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	BUILD_DIR=$(BUILD) timeout 7200 $(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 \
		|| { tail -30 $(BUILD)/cts.log; exit 1; }
	@grep -E "^Timing|^Macro clock pins" $(BUILD)/cts.log

$(BUILD)/global_route.odb: $(BUILD)/global_route.inputs
	BUILD_DIR=$(BUILD) timeout 7200 $(OPENROAD) flow/global_route.tcl > $(BUILD)/global_route.log 2>&1 \
		|| { tail -30 $(BUILD)/global_route.log; exit 1; }
	@grep -E "^Timing|Total overflow|^\[INFO GRT-0096\]" $(BUILD)/global_route.log

$(BUILD)/routed.odb: $(BUILD)/route.inputs
	BUILD_DIR=$(BUILD) timeout 10800 $(OPENROAD) flow/detail_route.tcl > $(BUILD)/detail_route.log 2>&1 \
		|| { tail -30 $(BUILD)/detail_route.log; exit 1; }
	@grep -E "Number of violations|DRT-0199" $(BUILD)/detail_route.log | tail -2

# Parasitics of the routed database for the ECO, from a session of their own
$(BUILD)/routed.spef: $(BUILD)/extract.inputs
	BUILD_DIR=$(BUILD) SOURCE_DB=$(BUILD)/routed.odb SPEF_FILE=$@ timeout 1800 $(OPENROAD) flow/extract.tcl \
		> $(BUILD)/extract_routed.log 2>&1 || { tail -30 $(BUILD)/extract_routed.log; exit 1; }

# An ECO round: flow/eco.tcl edits and places, and detailed routing runs in sessions of its own. An
# attempt that stops with DRT-1231 exits with 3, and the next starts afresh from the edited block
# with that pin's net freed. The last session extracts the round's parasitics.
# $(1): round, $(2): source database, $(3): its extracted parasitics
define eco_round
	BUILD_DIR=$(BUILD) ECO_ROUND=$(1) SOURCE_DB=$(2) SOURCE_SPEF=$(3) timeout 7200 $(OPENROAD) flow/eco.tcl \
		> $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }
	@grep -E "^Timing|^ECO|^Clock ECO.*(before|after| above |left over)" $(BUILD)/$(1).log
	@rm -f $(BUILD)/$(1)_route_freed.txt $(BUILD)/$(1).odb $(BUILD)/$(1)_after.spef
	@for attempt in 1 2 3 4 5 6; do \
		log=$(BUILD)/$(1)_route_$$attempt.log; \
		BUILD_DIR=$(BUILD) ECO_ROUND=$(1) ROUTE_LOG=$$log timeout 7200 $(OPENROAD) flow/eco_route.tcl > $$log 2>&1; status=$$?; \
		grep -E "^ECO route|^Timing" $$log; \
		test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { tail -30 $$log; exit 1; }
endef

# The first round works on the routed block
$(BUILD)/eco.odb $(BUILD)/eco_after.spef &: $(BUILD)/eco.inputs
	$(call eco_round,eco,$(BUILD)/routed.odb,$(BUILD)/routed.spef)

# Each later round works on the round before, for what its routing changed
$(BUILD)/eco2.odb $(BUILD)/eco2_after.spef &: $(BUILD)/eco2.inputs
	$(call eco_round,eco2,$(BUILD)/eco.odb,$(BUILD)/eco_after.spef)

$(BUILD)/eco3.odb $(BUILD)/eco3_after.spef &: $(BUILD)/eco3.inputs
	$(call eco_round,eco3,$(BUILD)/eco2.odb,$(BUILD)/eco2_after.spef)

$(BUILD)/eco4.odb $(BUILD)/eco4_after.spef &: $(BUILD)/eco4.inputs
	$(call eco_round,eco4,$(BUILD)/eco3.odb,$(BUILD)/eco3_after.spef)

# The macro-clock ECO on the routed database: a macro clock hung below a leaf gate moves to its root
# gate's tree. The first full pass needed it; make final FINAL_SOURCE=$(BUILD)/eco_macro_clock.odb
# takes the final views from it.
$(BUILD)/eco_macro_clock.inputs: $(BUILD)/routed.odb flow/eco_macro_clock.tcl flow/settings/route.tcl flow/settings/floorplan.tcl $(LIBRARIES)
$(BUILD)/eco_macro_clock.odb: $(BUILD)/eco_macro_clock.inputs
	BUILD_DIR=$(BUILD) SOURCE_DB=$(BUILD)/routed.odb timeout 3600 $(OPENROAD) flow/eco_macro_clock.tcl > $(BUILD)/eco_macro_clock.log 2>&1 \
		|| { tail -30 $(BUILD)/eco_macro_clock.log; exit 1; }
	@grep -E "^ECO" $(BUILD)/eco_macro_clock.log

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(BUILD)/final.inputs
	BUILD_DIR=$(BUILD) SOURCE_DB=$(FINAL_SOURCE) timeout 3600 $(OPENROAD) flow/finish.tcl > $(BUILD)/finish.log 2>&1 \
		|| { tail -30 $(BUILD)/finish.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	BUILD_DIR=$(BUILD) timeout 3600 flow/gds.sh > $(BUILD)/gds.log 2>&1 || { tail -30 $(BUILD)/gds.log; exit 1; }

# Hand-off views: GDS, LEF abstract, timing models at SS, TT and FF, netlist, parasitics and constraints
.PHONY: handoff
handoff: $(BUILD)/final.gds $(BUILD)/final.odb
	@mkdir -p $(BUILD)/handoff
	for corner in SS TT FF; do \
		BUILD_DIR=$(BUILD) CORNER=$$corner timeout 1800 $(OPENROAD) flow/handoff.tcl > $(BUILD)/handoff_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef constraints/func.sdc constraints/shift.sdc $(BUILD)/handoff/
	@ls $(BUILD)/handoff

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/placed.odb
	BUILD_DIR=$(BUILD) DATABASE=$(BUILD)/placed.odb timeout 900 $(OPENROAD) scripts/check_floorplan.tcl

# The grid's feed points must be the sign-off configuration's: a listing of two points must fail
check-power-sources-fails:
	@if python3 scripts/power_sources.py --check tests/cases/power_sources_short.txt signoff/tag_engine.toml; then \
		echo "the feed-point check passed a listing that is not the grid's"; exit 1; fi
	@echo "the feed-point check caught the short listing"

# The check must catch the faults that the case puts into a copy of the placed design
check-floorplan-fails: $(BUILD)/placed.odb
	@BUILD_DIR=$(BUILD) DATABASE=$(BUILD)/placed.odb FAULTS=tests/cases/floorplan_faults.tcl \
		timeout 900 $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_faults.log 2>&1; \
	status=$$?; grep "^FLOORPLAN FAIL" $(BUILD)/check_floorplan_faults.log; \
	if [ $$status -eq 0 ]; then echo "the check passed a design with faults"; exit 1; fi; \
	for expected in $$(sed -n 's/^# expect: //p' tests/cases/floorplan_faults.tcl); do \
		grep -q "^FLOORPLAN FAIL $$expected" $(BUILD)/check_floorplan_faults.log \
			|| { echo "the check missed the fault $$expected"; exit 1; }; \
	done; echo "check-floorplan caught every fault of the case"

include model/Makefile.inc

# Sign-off checks that CI runs; each --only run gets its own folder because a run empties it
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff

.PHONY: ci signoff-function signoff-early signoff-full signoff check-clocks

# What CI runs: the function checks, the flow through placement with its checks, and early sign-off.
# A failed flow stage stops the stages after it; every other part runs whatever failed before.
CI_PARTS := signoff-function bench-entries24 synth floorplan pdn check-power-sources-fails place check-floorplan check-floorplan-fails signoff-early
ci:
	@passed=0; failed=0; for part in $(CI_PARTS); do \
		echo "=== make $$part"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$part; then \
			passed=$$((passed + 1)); echo "=== $$part passed in $$(( $$(date +%s) - start )) s"; \
		else \
			failed=$$((failed + 1)); echo "=== $$part FAILED after $$(( $$(date +%s) - start )) s"; \
			case $$part in synth|floorplan|pdn|place) break ;; esac; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Clock insertion, skew and port-register arrivals on the final design at both corners
check-clocks: $(BUILD)/final.odb
	BUILD_DIR=$(BUILD) DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef CORNER=SS \
		timeout 1800 $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/clocks_ss.log 2>&1; \
		status=$$?; grep -E "^Clock|FAIL|PASS" $(BUILD)/clocks_ss.log; test $$status -eq 0
	BUILD_DIR=$(BUILD) DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef CORNER=FF \
		timeout 1800 $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/clocks_ff.log 2>&1; \
		status=$$?; grep -E "^Clock|FAIL|PASS" $(BUILD)/clocks_ff.log; test $$status -eq 0

signoff-function:
	timeout 7200 signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: $(BUILD)/placed.odb
	timeout 3600 signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.odb --out $(SIGNOFF_OUT)/early

# The whole sign-off on the final layout
signoff-full: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/synth.v
	timeout 21600 signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

# Everything from a clean checkout to GDS, the command's checks and the project's own. Each part runs
# even when an earlier one fails, and the target fails if any did.
SIGNOFF_PARTS ?= signoff-full bench-entries24 check-clocks check-floorplan check-utilization check-vt check-scan check-reset-x check-power-ratios
signoff:
	@$(MAKE) --no-print-directory gds
	@failed=""; for part in $(SIGNOFF_PARTS); do \
		echo "=== make $$part"; \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

include scripts/checks.mk
include scripts/power.mk
