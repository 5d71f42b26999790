# Physical flow, one level at a time: make -f flow/flow.mk LEVEL=cpe_lane place
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW := $(ROOT)/flow
LEVEL ?= cpe_lane
THREADS ?= 4
BUILD ?= $(ROOT)/build/flow
OUT := $(BUILD)/$(LEVEL)
LOGS := $(OUT)/logs

export LEVEL OUT BUILD THREADS
export TMPDIR ?= /tmp

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys

RTL := $(wildcard $(ROOT)/rtl/*.v)
CONSTRAINTS := $(wildcard $(ROOT)/constraints/$(LEVEL).*)
COMMON := $(FLOW)/kit.tcl $(FLOW)/common.tcl $(FLOW)/$(LEVEL).tcl

# The top reads the lane's abstract and timing views.
ifeq ($(LEVEL),cpe_top)
BLOCK_VIEWS := $(BUILD)/cpe_lane/cpe_lane.lef \
	$(foreach corner,SS FF TT,$(BUILD)/cpe_lane/cpe_lane_$(corner).lib)
endif

.PHONY: synth floorplan scan place cts transmit global_route views image route-image check-floorplan ci clean
.DELETE_ON_ERROR:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_3_pdn.odb
scan: $(OUT)/2_4_scan.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
global_route: $(OUT)/5_1_global_route.odb
views: $(OUT)/$(LEVEL).lef

$(OUT)/1_synth.v: $(RTL) $(FLOW)/synth.tcl $(FLOW)/abc.script $(FLOW)/kit.tcl $(FLOW)/$(LEVEL).tcl
	@mkdir -p $(OUT)/reports $(LOGS)
	$(YOSYS) -c $(FLOW)/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(OUT)/2_1_floorplan.odb: $(OUT)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW)/pins.tcl $(FLOW)/pins/$(LEVEL).pins $(COMMON) $(filter %.lef,$(BLOCK_VIEWS))
	$(call run_stage,floorplan,2_1_floorplan)

$(OUT)/2_2_tap.odb: $(OUT)/2_1_floorplan.odb $(FLOW)/tap.tcl
	$(call run_stage,tap,2_2_tap)

$(OUT)/2_3_pdn.odb: $(OUT)/2_2_tap.odb $(FLOW)/pdn.tcl
	$(call run_stage,pdn,2_3_pdn)

$(OUT)/2_4_scan.odb: $(OUT)/2_3_pdn.odb $(FLOW)/scan.tcl
	$(call run_stage,scan,2_4_scan)

$(OUT)/3_1_place.odb: $(OUT)/2_4_scan.odb $(FLOW)/place.tcl $(FLOW)/checks.tcl $(CONSTRAINTS) $(BLOCK_VIEWS)
	$(call run_stage,place,3_1_place)

$(OUT)/3_place.odb: $(OUT)/3_1_place.odb $(FLOW)/stitch.tcl
	$(call run_stage,stitch,3_2_stitch)

$(OUT)/4_cts.odb: $(OUT)/3_place.odb $(FLOW)/cts.tcl
	$(call run_stage,cts,4_cts)

# forwarded clocks and their pins, one corner a session
transmit: $(OUT)/4_cts.odb
	for corner in ss ff; do \
		CORNER=$$corner $(OPENROAD) $(FLOW)/transmit.tcl > $(LOGS)/transmit_$$corner.log 2>&1 \
			|| { tail -30 $(LOGS)/transmit_$$corner.log; exit 1; }; \
		grep '^transmit' $(LOGS)/transmit_$$corner.log; \
	done

$(OUT)/5_1_global_route.odb: $(OUT)/4_cts.odb $(FLOW)/global_route.tcl
	$(call run_stage,global_route,5_1_global_route)

# abstract and timing views of a hardened level, from its placed database
$(OUT)/$(LEVEL).lef: $(OUT)/3_place.odb $(FLOW)/views.tcl $(CONSTRAINTS)
	@mkdir -p $(LOGS)
	for corner in ss ff tt; do \
		CORNER=$$corner $(OPENROAD) $(FLOW)/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
			|| { tail -30 $(LOGS)/views_$$corner.log; exit 1; }; \
	done

ifeq ($(LEVEL),cpe_top)
$(BLOCK_VIEWS) &:
	$(MAKE) -f $(FLOW)/flow.mk LEVEL=cpe_lane views
endif

# placement picture for runs/
image: $(ROOT)/runs/$(LEVEL)_place.png

$(ROOT)/runs/$(LEVEL)_place.png: $(OUT)/3_place.odb $(ROOT)/scripts/placement_image.tcl $(ROOT)/scripts/placement_image.py
	$(OPENROAD) $(ROOT)/scripts/placement_image.tcl > $(LOGS)/image.log 2>&1
	$${PYTHON_EXE:-python3} $(ROOT)/scripts/placement_image.py $(OUT)/3_place.boxes $@ 1600

# global-route picture, congested g-cells in red
route-image:
	$(OPENROAD) $(FLOW)/route_image.tcl > $(LOGS)/route_image.log 2>&1 || { tail -20 $(LOGS)/route_image.log; exit 1; }
	$${PYTHON_EXE:-python3} $(ROOT)/scripts/placement_image.py $(OUT)/5_1_global_route.boxes $(ROOT)/runs/$(LEVEL)_route.png 1600

check-floorplan:
	$(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# CI: the lane through global placement, then its floorplan check
ci:
	$(MAKE) -f $(FLOW)/flow.mk LEVEL=cpe_lane place
	$(MAKE) -f $(FLOW)/flow.mk LEVEL=cpe_lane check-floorplan

clean:
	rm -rf $(OUT)

define run_stage
	@mkdir -p $(OUT)/reports $(LOGS)
	$(OPENROAD) $(FLOW)/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
	@grep -E '^(FLOW|scan:|setup_|hold_|cells|utilization)' $(LOGS)/$(2).log || true
endef
