# quartzsite-cpe: top-level make targets
SHELL := /bin/bash
THREADS ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: ci bench bench-lane bench-top early designs cases model model-fault signoff signoff-cpe_lane signoff-cpe_top

# What CI runs on every landing
ci: designs
	$(MAKE) bench
	$(MAKE) -f flow/flow.mk LEVEL=cpe_lane THREADS=$(THREADS) place
	$(MAKE) -f flow/flow.mk LEVEL=cpe_lane check-floorplan
	$(MAKE) -f flow/flow.mk LEVEL=cpe_top synth
	$(MAKE) early

designs:
	$(PYTHON) scripts/design_json.py

# Function checks at both levels
bench: bench-lane bench-top

bench-lane bench-top: bench-%:
	$(SIGNOFF) run signoff/cpe_$*.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/cpe_$*.bench

# Constraints and taps before routing
early:
	$(SIGNOFF) run signoff/cpe_lane.toml --early build/flow/cpe_lane/3_place.odb --out build/signoff/cpe_lane.early
	$(SIGNOFF) run signoff/cpe_top.toml --early build/flow/cpe_top/1_synth.v --out build/signoff/cpe_top.early

# Reference vectors
cases:
	$(PYTHON) model/gen_cases.py

# Model checking of the page-operation ordering (outside CI)
model:
	$(MAKE) -C model/murphi all

model-fault:
	$(MAKE) -C model/murphi model-fault

# The project's own target scripts (STAGE=place for placed databases)
include scripts/targets.mk

# Every level from its sources to GDS and views, a whole sign-off run on each,
# then the project's own scripts on the final data. Every step runs, and the
# target fails at the end if any of them failed.
OWN_SCRIPTS := flat-timing clock-targets idle-power vt-share ir-total utilization scan-shift four-state
signoff: designs
	@failed=""; \
	for step in signoff-cpe_lane signoff-cpe_top $(OWN_SCRIPTS); do \
		$(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-cpe_lane signoff-cpe_top: signoff-%:
	$(MAKE) -f flow/flow.mk LEVEL=$* THREADS=$(THREADS) gds $(if $(filter cpe_lane,$*),views)
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS)

# Timing views against the design they stand for (STAGE=place for placed data)
LANE_VIEWS ?= $(SCRIPTS_ROOT)/build/flow/cpe_lane
TOP_VIEWS ?= $(SCRIPTS_ROOT)/build/flow/cpe_top
VIEW_INPUTS = $(FLAT_INPUTS) LANE_VIEWS=$(LANE_VIEWS) TOP_VIEWS=$(TOP_VIEWS)
.PHONY: view-check view-check-fault

view-check:
	cd $(SCRIPTS_ROOT) && $(VIEW_INPUTS) OUT=$(SCRIPTS_BUILD)/view_check $(SCRIPTS_STA) scripts/view_check.tcl

view-check-fault:
	cd $(SCRIPTS_ROOT) && SOURCE_VIEWS=$(LANE_VIEWS) FAULT_VIEWS=$(SCRIPTS_BUILD)/faults/lane_views \
		tclsh tests/faults/view_check_kind_lane.tcl
	$(call must_fail,cd $(SCRIPTS_ROOT) && $(VIEW_INPUTS) LANE_VIEWS=$(SCRIPTS_BUILD)/faults/lane_views LEVELS=cpe_lane \
		SESSIONS="func SS max" OUT=$(SCRIPTS_BUILD)/view_check_fault $(SCRIPTS_STA) scripts/view_check.tcl,view-check-fault,cpe_lane func SS setup dz: the view is kinder by 1[0-9]{2}\.)

# Hand-off of both levels from the final databases and sign-off runs of the
# run of record (RUN=runs/NAME.rst): views are written from the databases
# as they stand, never rebuilt, and the rest is copied into build/handoff
# with a manifest, which doc/handoff_manifest.rst keeps a copy of.
RUN ?=
.PHONY: handoff
handoff:
	$(PYTHON) scripts/handoff.py check --run "$(RUN)"
	$(MAKE) -f flow/flow.mk LEVEL=cpe_lane THREADS=$(THREADS) -o $(CURDIR)/build/flow/cpe_lane/6_final.odb views
	$(MAKE) -f flow/flow.mk LEVEL=cpe_top THREADS=$(THREADS) -o $(CURDIR)/build/flow/cpe_top/6_final.odb views
	$(MAKE) lane-table STAGE=final RUN="$(RUN)"
	$(PYTHON) scripts/handoff.py collect --run "$(RUN)"

# Per-lane clock and power figures from the clock-targets and idle-power reports
.PHONY: lane-table lane-table-fault
lane-table:
	$(PYTHON) scripts/lane_table.py --clock-targets $(SCRIPTS_BUILD)/clock_targets \
		--idle-power $(SCRIPTS_BUILD)/idle_power/$(STAGE)/lanes.txt --run "$(RUN)" --out $(SCRIPTS_BUILD)/lane_table.rst

lane-table-fault:
	$(call must_fail,$(PYTHON) scripts/lane_table.py --clock-targets tests/faults/lane_table \
		--idle-power tests/faults/lane_table/lanes.txt,lane-table-fault,SS.log has no row for lane 5)
