# Top with the ECO lanes
# The ECO changes the lane alone: the top's RTL is unchanged (doc/eco.rst), and the ECO lane
# keeps the routed lane's outline, pins and abstract (scripts/eco_diff.tcl stops the lane's
# stage otherwise). The top's routed database, netlists and parasitics therefore stand as they
# are, and what changes is the lanes' layout in the GDS and their timing views, which
# signoff/tfm_eco.toml and the hand-off's flat timing read with constraints/tfm_eco.sdc.

.PHONY: eco-top-lanes

TOP_ECO_RUN := build/eco/run_top
TOP_ECO_COPIED := 1_synth.v 10_final.odb 10_final.def 10_final.v 10_final.sdc 10_final.spef \
	$(foreach corner,slow typical fast,10_final_$(corner).spef)

eco-top-lanes: $(TOP_ECO)/10_final.gds $(addprefix $(TOP_ECO)/,$(TOP_ECO_COPIED)) $(TOP_ECO)/reports/eco_diff.rst

# Run folder for the top's GDS script, whose build/tfm and build/tfm_lane are the ECO builds
$(TOP_ECO_RUN)/links:
	mkdir -p $(TOP_ECO_RUN)/build $(TOP_ECO)/logs
	ln -sfn $(CURDIR)/flow $(TOP_ECO_RUN)/flow
	ln -sfn ../../../kit $(TOP_ECO_RUN)/build/kit
	ln -sfn ../../../tfm_eco $(TOP_ECO_RUN)/build/tfm
	ln -sfn ../../../tfm_lane_eco $(TOP_ECO_RUN)/build/tfm_lane
	touch $@

# Check that the patches change no file of the top's own RTL
$(TOP_ECO)/reports/rtl_unchanged.txt: $(ECO_LOGIC)/src.done design.json designs/tfm_lane.json scripts/eco_top_rtl.py
	@mkdir -p $(@D)
	@echo "eco-top-lanes: the top's RTL against the patched copy"
	python3 scripts/eco_top_rtl.py design.json designs/tfm_lane.json $(ECO_SRC) > $@.tmp || { cat $@.tmp; exit 1; }
	@cat $@.tmp
	@mv $@.tmp $@

# The routed top's files, copied
$(addprefix $(TOP_ECO)/,$(TOP_ECO_COPIED)) &: $(addprefix $(TOP)/,$(TOP_ECO_COPIED)) $(TOP_ECO)/reports/rtl_unchanged.txt \
		$(ECO)/reports/eco_diff.rst
	@mkdir -p $(TOP_ECO)/logs
	@echo "eco-top-lanes: the routed top's database, netlists and parasitics"
	cp $(addprefix $(TOP)/,$(TOP_ECO_COPIED)) $(TOP_ECO)/

# GDS with the ECO lane's layout
$(TOP_ECO)/stamps/gds: $(TOP_ECO)/10_final.def $(ECO)/10_final.gds $(ECO)/views/tfm_lane.lef FORCE
	+@$(STAMP) $@ flow/gds.sh $(filter-out FORCE,$^)

$(TOP_ECO)/10_final.gds: $(TOP_ECO)/stamps/gds | $(TOP_ECO_RUN)/links
	@echo "eco-top-lanes: GDS with the ECO lane's"
	cd $(TOP_ECO_RUN) && flow/gds.sh tfm build/tfm_lane/10_final.gds

# Compare with the routed top, and stop on a changed outline, pin, grid or cell
$(TOP_ECO)/reports/eco_diff.rst: $(TOP)/10_final.odb $(TOP_ECO)/10_final.odb scripts/eco_diff.tcl
	@echo "eco-top-lanes: differences from the routed top"
	LEVEL=tfm START_ODB=$(TOP)/10_final.odb ECO_ODB=$(TOP_ECO)/10_final.odb DIFF_REPORT=$@ \
		$(OPENROAD) scripts/eco_diff.tcl | tee $(TOP_ECO)/logs/eco_diff.log
