# Engineering change 2, the macro clock gates of release 1.2. It is made on
# the routed layout of the first change (release 1.1) with that layout's
# sign-off extraction. Its sources are copies of the frozen sources with the
# first change's patches and then its own applied.

ECO2 := eco2
ECO2_BUILD := build/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_CONFIG := signoff/$(DESIGN)_$(ECO2).toml
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(ECO2)/*.patch))
ECO2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/$(ECO2)/design.json"))["files"]))')
ECO2_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(ECO2)

.PHONY: eco2-src eco2-bench eco2-synth eco2-layout eco2-frozen check-eco2-frozen eco2-handoff eco2-own-checks

eco2-src: $(ECO2_SRC)/patched

$(ECO2_BUILD)/stamps/src.stamp: FORCE
	@mkdir -p $(ECO2_BUILD)/stamps
	@scripts/content_stamp.sh $@ $(RTL_FILES) $(wildcard tb/*.sv model/*.sv) $(ECO2_PATCHES)

# the patches in order; one that no longer applies exactly stops the build
$(ECO2_SRC)/patched: $(ECO2_BUILD)/stamps/src.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch; \
	done
	touch $@

eco2-bench: $(ECO2_SRC)/patched
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/$(ECO2)_bench

eco2-synth: $(ECO2_BUILD)/synth.v

ifneq ($(BUILD),$(ECO2_BUILD))
$(ECO2_BUILD)/synth.v: $(ECO2_SRC)/patched FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL_FILES)"

# the macro clock gates of the synthesized netlist and what they connect
$(ECO2_BUILD)/stamps/gates.stamp: FORCE $(ECO2_BUILD)/synth.v
	@scripts/content_stamp.sh $@ scripts/eco2_gates.py $(ECO2_BUILD)/synth.v

$(ECO2_BUILD)/gates.txt: $(ECO2_BUILD)/stamps/gates.stamp
	@mkdir -p $(ECO2_BUILD)/reports
	$(PYTHON) scripts/eco2_gates.py $(ECO2_BUILD)/synth.v > $@.tmp
	mv $@.tmp $@

# the change on the routed layout of the first change, with its sign-off
# parasitics
ECO2_PARASITICS := $(wildcard $(ECO_SIGNOFF_OUT)/parasitics/*.spef)

eco2-layout: $(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.gds

$(ECO2_BUILD)/stamps/eco.stamp: FORCE $(ECO2_BUILD)/gates.txt $(ECO_BUILD)/final.odb
	@scripts/content_stamp.sh $@ flow/$(ECO2).tcl eco/$(ECO2)/config.tcl $(LAYOUT_COMMON) $(LAYOUT_MODES) \
	  $(ECO2_BUILD)/gates.txt $(ECO_BUILD)/final.odb $(ECO2_PARASITICS)

$(ECO2_BUILD)/11_eco.odb: $(ECO2_BUILD)/stamps/eco.stamp $(TECH_BUILD)/prepared
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	FLOW_BUILD=$(ECO2_BUILD) $(PNR_ROUTE) flow/$(ECO2).tcl > $(ECO2_BUILD)/logs/$(ECO2).log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/logs/$(ECO2).log; exit 1; }

$(ECO2_BUILD)/eco_placed.odb $(ECO2_BUILD)/11_eco.def: $(ECO2_BUILD)/11_eco.odb ;

$(ECO2_BUILD)/stamps/final.stamp: FORCE $(ECO2_BUILD)/11_eco.odb
	@scripts/content_stamp.sh $@ flow/final.tcl $(LAYOUT_COMMON) $(LAYOUT_MODES) $(ECO2_BUILD)/11_eco.odb

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/stamps/final.stamp $(TECH_BUILD)/prepared
	FLOW_BUILD=$(ECO2_BUILD) $(PNR) flow/final.tcl > $(ECO2_BUILD)/logs/final.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/logs/final.log; exit 1; }

$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v $(ECO2_BUILD)/final_logic.v $(ECO2_BUILD)/final.spef: $(ECO2_BUILD)/final.odb ;

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@ > $(ECO2_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/logs/gds.log; exit 1; }
endif

# the [frozen] table of the change's sign-off, written from its layout stage
ECO2_FROZEN := signoff/$(DESIGN)_$(ECO2).frozen.toml

eco2-frozen: $(ECO2_BUILD)/11_eco.odb
	$(PYTHON) scripts/eco_frozen.py --change 2 $(ECO2_BUILD)/reports/eco_change.txt > $(ECO2_FROZEN)

check-eco2-frozen: $(ECO2_BUILD)/11_eco.odb
	$(PYTHON) scripts/eco_frozen.py --change 2 $(ECO2_BUILD)/reports/eco_change.txt > $(ECO2_BUILD)/frozen.toml
	@cmp -s $(ECO2_BUILD)/frozen.toml $(ECO2_FROZEN) \
	  || { echo "FAIL $(ECO2_FROZEN) is not the table of this layout: run make eco2-frozen and commit it"; \
	       diff $(ECO2_FROZEN) $(ECO2_BUILD)/frozen.toml | head -20; exit 1; }
	@echo "$(ECO2_FROZEN) matches the layout"

# The change's stage margin counts from its placement round, as the first
# change's does: its new nets are estimated and every other net keeps the
# start layout's extraction.
ECO2_STAGE_MARGIN := 38

eco2-handoff:
	$(MAKE) --no-print-directory handoff BUILD=$(ECO2_BUILD)

eco2-own-checks:
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO2_BUILD) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
	  CHECK_BUILD=build/checks_$(ECO2) RTL_FILES="$(ECO2_RTL_FILES)" OUTLINE_FLOORPLAN=$(BUILD)/1_floorplan.def \
	  MARGIN_STAGES=eco:$(ECO2_STAGE_MARGIN):$(ECO2_BUILD)/eco_placed.odb \
	  MARGIN_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef

# Every macro keeps the clock lead over its feeding registers that it has in
# release 1.1, within 8 ps at SS, TT and FF, on each routed layout with its
# sign-off extraction.
.PHONY: eco2-macro-clocks
eco2-macro-clocks:
	$(MAKE) --no-print-directory macro-clocks BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  MACRO_CLOCK_OUT=build/checks_$(ECO)/macro_clocks
	$(MAKE) --no-print-directory macro-clocks BUILD=$(ECO2_BUILD) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
	  MACRO_CLOCK_OUT=build/checks_$(ECO2)/macro_clocks MACRO_CLOCK_REFERENCE=build/checks_$(ECO)/macro_clocks
