# kaifeng-tfm implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
export TMPDIR := /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
STAMP = scripts/stamp.sh

.PHONY: all test setup synth-lane floorplan-lane place-lane abstract-lane check-lane ci-lane FORCE

all: place-lane abstract-lane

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
LANE_VIEWS := $(LANE)/views/tfm_lane.lef $(foreach corner,slow typical fast,$(LANE)/views/tfm_lane_$(corner).lib)
LANE_TIMING := $(foreach mode,func shift,$(LANE)/reports/6_detail_place_$(mode)_worst.txt)

synth-lane: $(LANE)/1_synth.v
floorplan-lane: $(LANE)/3_pdn.odb
place-lane: $(LANE)/6_detail_place.odb $(LANE_TIMING) $(LANE)/reports/placed.png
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

$(LANE)/stamps/timing: $(LANE)/6_detail_place.odb FORCE
	+@$(STAMP) $@ flow/lane/timing.tcl flow/common.tcl $(LANE_SDC) $<

$(LANE)/stamps/views: $(LANE)/6_detail_place.odb FORCE
	+@$(STAMP) $@ flow/lane/abstract.tcl flow/common.tcl $(LANE_SDC) $<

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

$(LANE_TIMING): $(LANE)/stamps/timing
	@echo "place-lane: placed timing, mode $(word 4,$(subst _, ,$(notdir $@)))"
	$(LANE_RUN) MODE=$(word 4,$(subst _, ,$(notdir $@))) $(OPENROAD) flow/lane/timing.tcl \
		| tee $(LANE)/logs/timing_$(word 4,$(subst _, ,$(notdir $@))).log

$(LANE)/reports/placed.png: $(LANE)/stamps/image
	@echo "place-lane: picture of the placed lane"
	$(LANE_RUN) xvfb-run -a openroad -no_init -no_splash -threads $(THREADS) -gui flow/lane/image.tcl \
		> $(LANE)/logs/image.log 2>&1 || { tail -n 20 $(LANE)/logs/image.log; exit 1; }

$(LANE)/views/tfm_lane.lef: $(LANE)/stamps/views
	@echo "abstract-lane: LEF abstract"
	$(LANE_RUN) VIEW=lef $(OPENROAD) flow/lane/abstract.tcl | tee $(LANE)/logs/view_lef.log

$(LANE)/views/tfm_lane_%.lib: $(LANE)/stamps/views
	@echo "abstract-lane: timing view, $* corner"
	$(LANE_RUN) VIEW=$* $(OPENROAD) flow/lane/abstract.tcl | tee $(LANE)/logs/view_$*.log

FORCE:

# Top level
-include flow/top.mk
ifneq ($(wildcard flow/top.mk),)
all: place-top
endif
