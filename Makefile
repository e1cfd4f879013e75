# kaifeng-tfm implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
ROUTE_THREADS ?= 8
export TMPDIR := /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
OPENROAD_ROUTE = openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS)
STAMP = scripts/stamp.sh

.PHONY: all test setup synth-lane floorplan-lane place-lane cts-lane route-lane final-lane abstract-lane \
	check-lane ci-lane signoff FORCE

# Hand-off views: GDS, netlists, SPEF and SDC of both levels, LEF and Liberty of the lane
all: final-lane abstract-lane

# The project's test suite, which CI runs
test:
	scripts/test.sh

# Packages that the flow needs beyond the EDA tools: xvfb for the layout pictures
setup:
	apt-get update -q
	apt-get install -y -q xvfb

# Lane
LANE := build/tfm_lane
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tfm_lane.json"))["files"]))' \
	2>/dev/null || ls rtl/tfm_lane*.sv)
LANE_SDC := constraints/tfm_lane.sdc
LANE_RUN = LEVEL=tfm_lane
lane_view_files = $(LANE)/$(1)/tfm_lane.lef $(foreach corner,slow typical fast,$(LANE)/$(1)/tfm_lane_$(corner).lib)
LANE_VIEWS := $(call lane_view_files,views)
LANE_TIMING := $(foreach mode,func shift,$(LANE)/reports/6_detail_place_$(mode)_worst.txt)

synth-lane: $(LANE)/1_synth.v
floorplan-lane: $(LANE)/3_pdn.odb
place-lane: $(LANE)/6_detail_place.odb $(LANE_TIMING) $(LANE)/reports/placed.png
cts-lane: $(LANE)/7_cts.odb
route-lane: $(LANE)/9_route.odb
final-lane: $(LANE)/reports/10_final.png $(LANE)/10_final.gds $(LANE)/10_final.v $(LANE)/10_final.spef $(LANE)/10_final.sdc
abstract-lane: $(LANE_VIEWS)
ci-lane: check-lane

check-lane: $(LANE)/4_scan.odb $(LANE)/5_global_place.odb
	@echo "check-lane: floorplan targets on the placed lane"
	$(OPENROAD) scripts/check_floorplan_lane.tcl

# Lane stamps: each holds the hashes of its stage's inputs
$(LANE)/stamps/1_synth: FORCE
	+@$(STAMP) $@ flow/synth.tcl flow/common.tcl $(LANE_RTL)

$(LANE)/stamps/2_floorplan: $(LANE)/1_synth.v FORCE
	+@$(STAMP) $@ flow/lane/floorplan.tcl flow/common.tcl $(LANE_SDC) $<

$(LANE)/stamps/3_pdn: $(LANE)/2_floorplan.odb FORCE
	+@$(STAMP) $@ flow/lane/pdn.tcl flow/common.tcl $<

$(LANE)/stamps/4_scan: $(LANE)/3_pdn.odb FORCE
	+@$(STAMP) $@ flow/scan_replace.tcl flow/common.tcl $<

$(LANE)/stamps/5_global_place: $(LANE)/4_scan.odb FORCE
	+@$(STAMP) $@ flow/lane/global_place.tcl flow/scan_stitch.tcl flow/common.tcl $(LANE_SDC) $<

$(LANE)/stamps/6_detail_place: $(LANE)/5_global_place.odb FORCE
	+@$(STAMP) $@ flow/lane/detail_place.tcl flow/common.tcl $(LANE_SDC) $<

$(LANE)/stamps/7_cts: $(LANE)/6_detail_place.odb FORCE
	+@$(STAMP) $@ flow/lane/cts.tcl flow/common.tcl $(LANE_SDC) $<

$(LANE)/stamps/8_global_route: $(LANE)/7_cts.odb FORCE
	+@$(STAMP) $@ flow/lane/global_route.tcl flow/common.tcl $(LANE_SDC) $<

$(LANE)/stamps/9_route: $(LANE)/8_global_route.odb FORCE
	+@$(STAMP) $@ flow/detail_route.tcl flow/common.tcl $<

$(LANE)/stamps/10_final: $(LANE)/9_route.odb FORCE
	+@$(STAMP) $@ flow/final.tcl flow/extraction.tcl flow/common.tcl $(LANE_SDC) $<

$(LANE)/stamps/gds: $(LANE)/10_final.odb FORCE
	+@$(STAMP) $@ flow/gds.sh $(LANE)/10_final.def

$(LANE)/stamps/timing: $(LANE)/6_detail_place.odb FORCE
	+@$(STAMP) $@ flow/lane/timing.tcl flow/common.tcl $(LANE_SDC) $<

$(LANE)/stamps/image: $(LANE)/6_detail_place.odb FORCE
	+@$(STAMP) $@ flow/lane/image.tcl $<

# Lane stages
$(LANE)/1_synth.v: $(LANE)/stamps/1_synth
	@mkdir -p $(LANE)/logs
	@echo "synth-lane: yosys on $(words $(LANE_RTL)) RTL files"
	$(LANE_RUN) RTL_FILES="$(LANE_RTL)" yosys -c flow/synth.tcl > $(LANE)/logs/1_synth.log \
		|| { tail -n 20 $(LANE)/logs/1_synth.log; exit 1; }
	@grep '^synth:' $(LANE)/logs/1_synth.log

$(LANE)/2_floorplan.odb: $(LANE)/stamps/2_floorplan
	@echo "floorplan-lane: outline, rows, tracks, pins, taps"
	$(LANE_RUN) $(OPENROAD) flow/lane/floorplan.tcl | tee $(LANE)/logs/2_floorplan.log

$(LANE)/3_pdn.odb: $(LANE)/stamps/3_pdn
	@echo "floorplan-lane: power grid"
	$(LANE_RUN) $(OPENROAD) flow/lane/pdn.tcl | tee $(LANE)/logs/3_pdn.log

$(LANE)/4_scan.odb: $(LANE)/stamps/4_scan
	@echo "place-lane: scan flops"
	$(LANE_RUN) $(OPENROAD) flow/scan_replace.tcl | tee $(LANE)/logs/4_scan.log

$(LANE)/5_global_place.odb: $(LANE)/stamps/5_global_place
	@echo "place-lane: timing-driven global placement, scan chains"
	$(LANE_RUN) $(OPENROAD) flow/lane/global_place.tcl | tee $(LANE)/logs/5_global_place.log

$(LANE)/6_detail_place.odb: $(LANE)/stamps/6_detail_place
	@echo "place-lane: repair and detailed placement"
	$(LANE_RUN) $(OPENROAD) flow/lane/detail_place.tcl | tee $(LANE)/logs/6_detail_place.log

$(LANE)/7_cts.odb: $(LANE)/stamps/7_cts
	@echo "cts-lane: clock tree, repair at the slow and fast corners"
	$(LANE_RUN) $(OPENROAD) flow/lane/cts.tcl | tee $(LANE)/logs/7_cts.log

$(LANE)/8_global_route.odb: $(LANE)/stamps/8_global_route
	@echo "route-lane: global route, repair, antennas"
	$(LANE_RUN) $(OPENROAD) flow/lane/global_route.tcl | tee $(LANE)/logs/8_global_route.log

$(LANE)/9_route.odb: $(LANE)/stamps/9_route
	@echo "route-lane: detailed route, antennas, fill"
	$(LANE_RUN) $(OPENROAD_ROUTE) flow/detail_route.tcl | tee $(LANE)/logs/9_route.log

$(LANE)/10_final.odb $(LANE)/10_final.def $(LANE)/10_final.v $(LANE)/10_final.spef $(foreach corner,slow typical fast,$(LANE)/10_final_$(corner).spef) $(LANE)/10_final.sdc &: $(LANE)/stamps/10_final
	@echo "final-lane: extraction, netlist, SPEF, DEF, SDC"
	$(LANE_RUN) $(OPENROAD) flow/final.tcl | tee $(LANE)/logs/10_final.log

$(LANE)/reports/10_final.png: $(LANE)/10_final.odb flow/lane/image.tcl
	@echo "final-lane: picture of the routed lane"
	$(LANE_RUN) IMAGE_STAGE=10_final xvfb-run -a openroad -no_init -no_splash -threads $(THREADS) -gui flow/lane/image.tcl \
		> $(LANE)/logs/image_final.log 2>&1 || { tail -n 20 $(LANE)/logs/image_final.log; exit 1; }

$(LANE)/10_final.gds: $(LANE)/stamps/gds
	@echo "final-lane: GDS"
	flow/gds.sh tfm_lane

$(LANE_TIMING): $(LANE)/stamps/timing
	@echo "place-lane: placed timing, mode $(word 4,$(subst _, ,$(notdir $@)))"
	$(LANE_RUN) MODE=$(word 4,$(subst _, ,$(notdir $@))) $(OPENROAD) flow/lane/timing.tcl \
		| tee $(LANE)/logs/timing_$(word 4,$(subst _, ,$(notdir $@))).log

$(LANE)/reports/placed.png: $(LANE)/stamps/image
	@echo "place-lane: picture of the placed lane"
	$(LANE_RUN) xvfb-run -a openroad -no_init -no_splash -threads $(THREADS) -gui flow/lane/image.tcl \
		> $(LANE)/logs/image.log 2>&1 || { tail -n 20 $(LANE)/logs/image.log; exit 1; }

# Lane views: LEF abstract and one Liberty per corner, each written in its own session
# views_place comes from the placed lane (ideal clock) and serves the top's placement, and
# views from the routed lane serves the top's tree and routing, hand-off and sign-off.
define lane_views
$$(LANE)/stamps/$(1): $$(LANE)/$(2).odb $(3) FORCE
	+@$$(STAMP) $$@ flow/lane/abstract.tcl flow/antenna.tcl flow/common.tcl $$(LANE_SDC) $$(filter-out FORCE,$$^)

$$(LANE)/$(1)/tfm_lane.lef: $$(LANE)/stamps/$(1)
	@echo "abstract-lane: LEF abstract from $(2)"
	$$(LANE_RUN) VIEW=lef ABSTRACT_SOURCE=$(2) VIEWS_DIR=$$(LANE)/$(1) $$(OPENROAD) flow/lane/abstract.tcl \
		| tee $$(LANE)/logs/$(1)_lef.log

$$(LANE)/$(1)/tfm_lane_%.lib: $$(LANE)/stamps/$(1)
	@echo "abstract-lane: timing view from $(2), $$* corner"
	$$(LANE_RUN) VIEW=$$* ABSTRACT_SOURCE=$(2) VIEWS_DIR=$$(LANE)/$(1) $$(OPENROAD) flow/lane/abstract.tcl \
		| tee $$(LANE)/logs/$(1)_$$*.log
endef
$(eval $(call lane_views,views_place,6_detail_place))
$(eval $(call lane_views,views,10_final,$(LANE)/10_final.spef))

FORCE:

# Top level
-include flow/top.mk
ifneq ($(wildcard flow/top.mk),)
all: final-top
endif

# Hand-off folder of both levels
include flow/handoff.mk

# Invalid-delay ECO: patched copy of the sources and its checks
include flow/eco.mk

# ECO on the routed lane
include flow/lane_eco.mk

# The top with the ECO lanes
include flow/top_eco.mk

# Sign-off of both levels from what make builds, then the project's own checks
signoff: all eco-lane abstract-lane-eco eco-top-lanes
	scripts/signoff.sh
