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

.PHONY: synth floorplan scan place cts transmit clock-groups cts-image global_route route eco fill final gds views image layout-image route-image check-floorplan ci clean FORCE
.DELETE_ON_ERROR:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_3_pdn.odb
scan: $(OUT)/2_4_scan.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
global_route: $(OUT)/5_1_global_route.odb
route: $(OUT)/5_2_route.odb
eco: $(OUT)/5_3_eco.odb
fill: $(OUT)/6_1_fill.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
views: $(OUT)/$(LEVEL).lef

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a list of its inputs' checksums, which is rewritten
# only when one of them changes; the inputs themselves are order-only.
SUMS := $(OUT)/sums
$(SUMS)/%.md5: FORCE
	@mkdir -p $(SUMS)
	@md5sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# stage name, output, script and settings, earlier stage's output
define stage
INPUTS_$(2) := $(3) $(4)
$(SUMS)/$(2).md5: | $(4)
$(OUT)/$(2).odb: $(SUMS)/$(2).md5
	$$(call run_stage,$(1),$(2))
endef

INPUTS_1_synth := $(RTL) $(FLOW)/synth.tcl $(FLOW)/abc.script $(FLOW)/kit.tcl $(FLOW)/$(LEVEL).tcl
$(OUT)/1_synth.v: $(SUMS)/1_synth.md5
	@mkdir -p $(OUT)/reports $(LOGS)
	$(YOSYS) -c $(FLOW)/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(eval $(call stage,floorplan,2_1_floorplan,$(FLOW)/floorplan.tcl $(FLOW)/pins.tcl $(FLOW)/pins/$(LEVEL).pins $(COMMON) $(filter %.lef,$(BLOCK_VIEWS)),$(OUT)/1_synth.v))
$(eval $(call stage,tap,2_2_tap,$(FLOW)/tap.tcl $(COMMON),$(OUT)/2_1_floorplan.odb))
$(eval $(call stage,pdn,2_3_pdn,$(FLOW)/pdn.tcl $(COMMON),$(OUT)/2_2_tap.odb))
$(eval $(call stage,scan,2_4_scan,$(FLOW)/scan.tcl $(COMMON),$(OUT)/2_3_pdn.odb))
$(eval $(call stage,place,3_1_place,$(FLOW)/place.tcl $(FLOW)/checks.tcl $(CONSTRAINTS) $(BLOCK_VIEWS) $(COMMON),$(OUT)/2_4_scan.odb))
$(eval $(call stage,stitch,3_place,$(FLOW)/stitch.tcl $(COMMON),$(OUT)/3_1_place.odb))
$(eval $(call stage,cts,4_cts,$(FLOW)/cts.tcl $(if $(BLOCK_VIEWS),$(FLOW)/cts_blocks.tcl $(FLOW)/block_insertion.tcl) $(FLOW)/checks.tcl $(CONSTRAINTS) $(BLOCK_VIEWS) $(COMMON),$(OUT)/3_place.odb))
$(eval $(call stage,global_route,5_1_global_route,$(FLOW)/global_route.tcl $(FLOW)/checks.tcl $(COMMON),$(OUT)/4_cts.odb))
$(eval $(call stage,route,5_2_route,$(FLOW)/route.tcl $(COMMON),$(OUT)/5_1_global_route.odb))
$(eval $(call stage,eco,5_3_eco,$(FLOW)/eco.tcl $(wildcard $(FLOW)/$(LEVEL).eco.tcl) $(FLOW)/eco_extract.tcl $(FLOW)/eco_route_fix.tcl $(FLOW)/eco_swaps.tcl $(FLOW)/eco_apply.tcl $(FLOW)/swaps.tcl $(FLOW)/hold_swap.tcl $(CONSTRAINTS) $(BLOCK_VIEWS) $(COMMON),$(OUT)/5_2_route.odb))
$(eval $(call stage,fill,6_1_fill,$(FLOW)/fill.tcl $(COMMON),$(OUT)/5_3_eco.odb))
$(eval $(call stage,final,6_final,$(FLOW)/final.tcl $(CONSTRAINTS) $(BLOCK_VIEWS) $(COMMON),$(OUT)/6_1_fill.odb))

# forwarded clocks and their pins, one corner a session
transmit: $(OUT)/4_cts.odb
	for corner in ss ff; do \
		CORNER=$$corner $(OPENROAD) $(FLOW)/transmit.tcl > $(LOGS)/transmit_$$corner.log 2>&1 \
			|| { tail -30 $(LOGS)/transmit_$$corner.log; exit 1; }; \
		grep '^transmit' $(LOGS)/transmit_$$corner.log; \
	done

# clock arrival per gate group after the tree, one corner a session
clock-groups: $(OUT)/4_cts.odb
	for corner in ss ff; do \
		CORNER=$$corner DATABASE=$(OUT)/4_cts.odb REPORT=$(OUT)/reports/clock_groups_$$corner.txt \
			$(OPENROAD) $(FLOW)/clock_groups.tcl > $(LOGS)/clock_groups_$$corner.log 2>&1 \
			|| { tail -30 $(LOGS)/clock_groups_$$corner.log; exit 1; }; \
		python3 $(ROOT)/scripts/clock_groups.py $(OUT)/reports/clock_groups_$$corner.txt; \
	done

# GDS: the cells' and blocks' layouts merged under the routed DEF. The
# memories have an abstract only, so their cells stay empty.
KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
BLOCK_GDS := $(if $(filter cpe_top,$(LEVEL)),$(BUILD)/cpe_lane/6_final.gds)
INPUTS_6_final_gds := $(FLOW)/gds.sh $(FLOW)/def_tails.py $(OUT)/6_final.odb $(BLOCK_GDS)
$(SUMS)/6_final_gds.md5: | $(OUT)/6_final.odb $(BLOCK_GDS)
$(OUT)/6_final.gds: $(SUMS)/6_final_gds.md5
	KIT=$(KIT) BLOCK_GDS="$(BLOCK_GDS)" $(FLOW)/gds.sh > $(LOGS)/6_gds.log 2>&1 || { tail -30 $(LOGS)/6_gds.log; exit 1; }

# abstract and timing views of a hardened level, one corner and mode a session
INPUTS_views := $(FLOW)/views.tcl $(CONSTRAINTS) $(COMMON) $(OUT)/6_final.odb
$(SUMS)/views.md5: | $(OUT)/6_final.odb
$(OUT)/$(LEVEL).lef: $(SUMS)/views.md5
	@mkdir -p $(LOGS)
	for session in func/ss func/ff func/tt shift/ss shift/ff shift/tt; do \
		log=$(LOGS)/views_$${session/\//_}.log; \
		MODE=$${session%/*} CORNER=$${session#*/} $(OPENROAD) $(FLOW)/views.tcl > $$log 2>&1 \
			|| { tail -30 $$log; exit 1; }; \
	done

ifeq ($(LEVEL),cpe_top)
$(BLOCK_VIEWS) $(BLOCK_GDS) &:
	$(MAKE) -f $(FLOW)/flow.mk LEVEL=cpe_lane views gds
endif

# placement picture for runs/
image: $(ROOT)/runs/$(LEVEL)_place.png

$(ROOT)/runs/$(LEVEL)_place.png: $(OUT)/3_place.odb $(ROOT)/scripts/placement_image.tcl $(ROOT)/scripts/placement_image.py
	$(OPENROAD) $(ROOT)/scripts/placement_image.tcl > $(LOGS)/image.log 2>&1
	$${PYTHON_EXE:-python3} $(ROOT)/scripts/placement_image.py $(OUT)/3_place.boxes $@ 1600

# the level after its clock trees, clock buffers and gates in green
cts-image: $(OUT)/4_cts.odb $(ROOT)/scripts/placement_image.tcl $(ROOT)/scripts/placement_image.py
	STAGE=4_cts $(OPENROAD) $(ROOT)/scripts/placement_image.tcl > $(LOGS)/cts_image.log 2>&1
	$${PYTHON_EXE:-python3} $(ROOT)/scripts/placement_image.py $(OUT)/4_cts.boxes $(ROOT)/runs/$(LEVEL)_cts.png 1600

# picture of the routed level from its GDS, for runs/
layout-image: $(OUT)/6_final.gds $(ROOT)/scripts/layout_image.py
	$${PYTHON_EXE:-python3} $(ROOT)/scripts/layout_image.py $(OUT)/6_final.gds $(KIT)/KLayout/asap7.lyp \
		$(ROOT)/runs/$(LEVEL)_layout.png 1600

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
