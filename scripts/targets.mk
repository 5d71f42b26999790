# Targets that sign-off does not measure, one make target per script.
# STAGE=place runs them on the placed databases, before routing.
SCRIPTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCRIPTS_BUILD := $(SCRIPTS_ROOT)/build/scripts
SCRIPTS_THREADS ?= 2
STAGE ?= final
PYTHON ?= python3

SCRIPTS_STA := sta -no_init -no_splash -exit
SCRIPTS_OPENROAD := openroad -no_init -no_splash -exit
CELL_MODELS := $(SCRIPTS_BUILD)/cells/cells.v
MACRO_MODELS := $(wildcard $(SCRIPTS_ROOT)/rtl/macros/*.v)

ifeq ($(STAGE),place)
LANE_NETLIST ?= $(SCRIPTS_ROOT)/build/flow/cpe_lane/3_place.v
TOP_NETLIST ?= $(SCRIPTS_ROOT)/build/flow/cpe_top/3_place.v
LANE_ODB ?= $(SCRIPTS_ROOT)/build/flow/cpe_lane/3_place.odb
TOP_ODB ?= $(SCRIPTS_ROOT)/build/flow/cpe_top/3_place.odb
else
LANE_NETLIST ?= $(SCRIPTS_ROOT)/build/signoff/cpe_lane/layout/final.v
TOP_NETLIST ?= $(SCRIPTS_ROOT)/build/signoff/cpe_top/layout/final.v
LANE_ODB ?= $(SCRIPTS_ROOT)/build/flow/cpe_lane/6_final.odb
TOP_ODB ?= $(SCRIPTS_ROOT)/build/flow/cpe_top/6_final.odb
endif
FLAT_INPUTS = STAGE=$(STAGE) LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) THREADS=$(SCRIPTS_THREADS)

.PHONY: flat-timing clock-targets idle-power vt-share ir-total utilization scan-shift four-state four-state-netlist
.PHONY: flat-timing-fault clock-targets-fault idle-power-fault vt-share-fault ir-total-fault utilization-fault
.PHONY: scan-shift-fault four-state-fault

# A fault target passes when its script fails on the bad input with the
# expected complaint, and not for any other reason.
define must_fail
	@mkdir -p $(SCRIPTS_BUILD)/faults
	@if $(1) > $(SCRIPTS_BUILD)/faults/$(2).log 2>&1; then \
		cat $(SCRIPTS_BUILD)/faults/$(2).log; echo "FAIL $(2): the check passed on its bad input"; exit 1; fi
	@cat $(SCRIPTS_BUILD)/faults/$(2).log
	@grep -qE '$(3)' $(SCRIPTS_BUILD)/faults/$(2).log \
		|| { echo "FAIL $(2): the check failed, but not on the fault ($(3))"; exit 1; }
	@echo "PASS $(2): the check fails on its bad input"
endef

$(CELL_MODELS): $(SCRIPTS_ROOT)/scripts/cell_models.py
	$(PYTHON) $< $@

# Flat timing
flat-timing:
	cd $(SCRIPTS_ROOT) && $(FLAT_INPUTS) OUT=$(SCRIPTS_BUILD)/flat_timing $(SCRIPTS_STA) scripts/flat_timing.tcl

flat-timing-fault:
	$(call must_fail,cd $(SCRIPTS_ROOT) && $(FLAT_INPUTS) OUT=$(SCRIPTS_BUILD)/flat_timing_fault \
		EXTRA_SDC=tests/faults/flat_timing_uncertainty.sdc \
		$(SCRIPTS_STA) scripts/flat_timing.tcl,flat-timing-fault,FAIL flat-timing func SS: setup -[0-9]{3})

# Clock insertion, skew and link spreads
clock-targets:
	cd $(SCRIPTS_ROOT) && $(FLAT_INPUTS) OUT=$(SCRIPTS_BUILD)/clock_targets $(SCRIPTS_STA) scripts/clock_targets.tcl

clock-targets-fault:
	$(call must_fail,cd $(SCRIPTS_ROOT) && $(FLAT_INPUTS) OUT=$(SCRIPTS_BUILD)/clock_targets_fault \
		EXTRA_SDC=tests/faults/clock_targets_slow_lane.sdc \
		$(SCRIPTS_STA) scripts/clock_targets.tcl,clock-targets-fault,lane 6 (rx_fwd_clk insertion|capture spread|transmit spread))
	$(call must_fail,cd $(SCRIPTS_ROOT) && $(FLAT_INPUTS) OUT=$(SCRIPTS_BUILD)/clock_targets_fault_capture \
		EXTRA_SDC=tests/faults/clock_targets_missing_capture.sdc \
		$(SCRIPTS_STA) scripts/clock_targets.tcl,clock-targets-fault-capture,u_lane_2 has 18.*u_lane_5 has none)

# Idle against full-load power
idle-power: $(CELL_MODELS)
	cd $(SCRIPTS_ROOT) && $(PYTHON) scripts/idle_power.py --stage $(STAGE) --netlist $(LANE_NETLIST) $(TOP_NETLIST) \
		--models $(CELL_MODELS) --build $(SCRIPTS_BUILD)/idle_power/$(STAGE) --threads $(SCRIPTS_THREADS)

idle-power-fault: $(CELL_MODELS)
	$(call must_fail,cd $(SCRIPTS_ROOT) && $(PYTHON) scripts/idle_power.py --stage $(STAGE) \
		--netlist $(LANE_NETLIST) $(TOP_NETLIST) --models $(CELL_MODELS) --build $(SCRIPTS_BUILD)/idle_power/$(STAGE) \
		--threads $(SCRIPTS_THREADS) --idle load_start_ns:load_end_ns,idle-power-fault,is 100.00% of full load)

# SLVT share
vt-share:
	cd $(SCRIPTS_ROOT) && LANE_ODB=$(LANE_ODB) TOP_ODB=$(TOP_ODB) $(SCRIPTS_OPENROAD) scripts/vt_share.tcl

vt-share-fault:
	cd $(SCRIPTS_ROOT) && SOURCE_ODB=$(LANE_ODB) FAULT_ODB=$(SCRIPTS_BUILD)/faults/cpe_lane_slvt.odb \
		$(SCRIPTS_OPENROAD) tests/faults/vt_share_slvt.tcl
	$(call must_fail,cd $(SCRIPTS_ROOT) && LANE_ODB=$(SCRIPTS_BUILD)/faults/cpe_lane_slvt.odb TOP_ODB=$(TOP_ODB) \
		$(SCRIPTS_OPENROAD) scripts/vt_share.tcl,vt-share-fault,cpe_lane 100.0%)

# IR drop of both levels together
ir-total:
	cd $(SCRIPTS_ROOT) && $(PYTHON) scripts/ir_total.py

ir-total-fault:
	$(call must_fail,cd $(SCRIPTS_ROOT) && $(PYTHON) scripts/ir_total.py --lane tests/faults/ir_total/lane.json \
		--top tests/faults/ir_total/top.json,ir-total-fault,above 3.0% on VDD)
	$(call must_fail,cd $(SCRIPTS_ROOT) && $(PYTHON) scripts/ir_total.py --lane tests/faults/ir_total/lane.json \
		--top tests/faults/ir_total/top_missing.json,ir-total-fault-missing,drop/VSS has no figure)

# Utilization and channels
utilization:
	cd $(SCRIPTS_ROOT) && LANE_ODB=$(LANE_ODB) TOP_ODB=$(TOP_ODB) $(SCRIPTS_OPENROAD) scripts/utilization.tcl

utilization-fault:
	cd $(SCRIPTS_ROOT) && SOURCE_ODB=$(TOP_ODB) FAULT_ODB=$(SCRIPTS_BUILD)/faults/cpe_top_channel.odb \
		$(SCRIPTS_OPENROAD) tests/faults/utilization_wide_channel.tcl
	$(call must_fail,cd $(SCRIPTS_ROOT) && LANE_ODB=$(LANE_ODB) TOP_ODB=$(SCRIPTS_BUILD)/faults/cpe_top_channel.odb \
		$(SCRIPTS_OPENROAD) scripts/utilization.tcl,utilization-fault,u_lane_3 to u_lane_4)

# Scan shift on each level's netlist; the top's chains run through the lanes
scan-shift: $(CELL_MODELS)
	cd $(SCRIPTS_ROOT) && status=0; \
	$(PYTHON) scripts/scan_shift.py --top cpe_lane --netlist $(LANE_NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) \
		--build $(SCRIPTS_BUILD)/scan_shift/cpe_lane --threads $(SCRIPTS_THREADS) || status=1; \
	$(PYTHON) scripts/scan_shift.py --top cpe_top --netlist $(TOP_NETLIST) $(LANE_NETLIST) \
		--models $(CELL_MODELS) $(MACRO_MODELS) --build $(SCRIPTS_BUILD)/scan_shift/cpe_top \
		--threads $(SCRIPTS_THREADS) || status=1; \
	exit $$status

scan-shift-fault: $(CELL_MODELS)
	cd $(SCRIPTS_ROOT) && $(PYTHON) scripts/scan_shift.py --top scan_case --netlist tests/cases/scan_chains.v \
		--models $(CELL_MODELS) --build $(SCRIPTS_BUILD)/scan_shift/case
	$(call must_fail,cd $(SCRIPTS_ROOT) && $(PYTHON) scripts/scan_shift.py --top scan_case \
		--netlist tests/cases/scan_chains_broken.v --models $(CELL_MODELS) \
		--build $(SCRIPTS_BUILD)/scan_shift/case_broken,scan-shift-fault,chains shift wrong bits \(scan_out\[0\]\))

# Four-state control outputs after reset
four-state: $(CELL_MODELS)
	cd $(SCRIPTS_ROOT) && $(PYTHON) scripts/four_state.py --models $(CELL_MODELS) --build $(SCRIPTS_BUILD)/four_state/rtl

four-state-netlist: $(CELL_MODELS)
	cd $(SCRIPTS_ROOT) && $(PYTHON) scripts/four_state.py --models $(CELL_MODELS) \
		--netlist $(LANE_NETLIST) $(TOP_NETLIST) --build $(SCRIPTS_BUILD)/four_state/$(STAGE)

four-state-fault: $(CELL_MODELS)
	$(call must_fail,cd $(SCRIPTS_ROOT) && $(PYTHON) scripts/four_state.py --models $(CELL_MODELS) \
		--build $(SCRIPTS_BUILD)/four_state/fault --patch tests/faults/four_state_forward_clock.patch,four-state-fault,tx_fwd_clk\[0\]: unknown in 160 cycles)
