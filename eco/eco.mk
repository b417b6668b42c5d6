# Engineering change 1, the column clamp. The frozen sources stay as they
# are; the change is applied to copies of them under the ECO's build folder,
# and its layout is made from the frozen routed database.

ECO := eco1
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/$(ECO)/design.json"))["files"]))')

.PHONY: eco-src eco-bench eco-synth eco-layout

eco-src: $(ECO_SRC)/patched

$(ECO_BUILD)/stamps/src.stamp: FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	@scripts/content_stamp.sh $@ $(RTL_FILES) $(wildcard tb/*.sv model/*.sv) $(ECO_PATCHES)

# a patch that no longer applies exactly stops the build
$(ECO_SRC)/patched: $(ECO_BUILD)/stamps/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	touch $@

eco-bench: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO)_bench

# synthesis of the patched copies by the frozen design's own rule; make
# decides by the date of synth.v whether the stages after it are redone
eco-synth: $(ECO_BUILD)/synth.v

# The layout rules stay out of that sub-make, whose BUILD names the same
# files as these rules.
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/synth.v: $(ECO_SRC)/patched FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# cones of the changed endpoints, by comparing the two synthesized netlists
ECO_LIBERTY = $(sort $(wildcard $(TECH_BUILD)/lib/ss/*.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

$(ECO_BUILD)/stamps/cones.stamp: FORCE $(BUILD)/synth.v $(ECO_BUILD)/synth.v $(TECH_BUILD)/prepared
	@scripts/content_stamp.sh $@ scripts/eco_cones.py $(BUILD)/synth.v $(ECO_BUILD)/synth.v

$(ECO_BUILD)/cones.txt: $(ECO_BUILD)/stamps/cones.stamp
	@mkdir -p $(ECO_BUILD)/reports
	$(PIN) $(PYTHON) scripts/eco_cones.py $(BUILD)/synth.v $(ECO_BUILD)/synth.v $@ $(ECO_LIBERTY) \
	  > $(ECO_BUILD)/reports/eco_cones.txt || { tail -5 $(ECO_BUILD)/reports/eco_cones.txt; exit 1; }
	grep -v '^changed' $(ECO_BUILD)/reports/eco_cones.txt

# the change on the frozen routed layout, with the frozen sign-off parasitics
ECO_PARASITICS := $(wildcard build/signoff/$(DESIGN)/parasitics/*.spef)

eco-layout: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

$(ECO_BUILD)/stamps/eco.stamp: FORCE $(ECO_BUILD)/cones.txt $(BUILD)/final.odb
	@scripts/content_stamp.sh $@ flow/$(ECO).tcl eco/$(ECO)/config.tcl $(LAYOUT_COMMON) $(LAYOUT_MODES) \
	  $(ECO_BUILD)/cones.txt $(BUILD)/final.odb $(ECO_PARASITICS)

$(ECO_BUILD)/11_eco.odb: $(ECO_BUILD)/stamps/eco.stamp $(TECH_BUILD)/prepared
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	FLOW_BUILD=$(ECO_BUILD) $(PNR) flow/$(ECO).tcl > $(ECO_BUILD)/logs/$(ECO).log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/$(ECO).log; exit 1; }

$(ECO_BUILD)/eco_placed.odb $(ECO_BUILD)/11_eco.def: $(ECO_BUILD)/11_eco.odb ;

# the frozen design's last stage and GDS merge, on the changed layout
$(ECO_BUILD)/stamps/final.stamp: FORCE $(ECO_BUILD)/11_eco.odb
	@scripts/content_stamp.sh $@ flow/final.tcl $(LAYOUT_COMMON) $(LAYOUT_MODES) $(ECO_BUILD)/11_eco.odb

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/final.stamp $(TECH_BUILD)/prepared
	FLOW_BUILD=$(ECO_BUILD) $(PNR) flow/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/final.log; exit 1; }

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final_logic.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb ;

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
endif

# the [frozen] table of the change's sign-off, written from its layout stage
ECO_FROZEN := signoff/$(DESIGN)_$(ECO).frozen.toml

.PHONY: eco-frozen check-eco-frozen eco-handoff eco-own-checks

eco-frozen: $(ECO_BUILD)/11_eco.odb
	$(PYTHON) scripts/eco_frozen.py $(ECO_BUILD)/reports/eco_change.txt > $(ECO_FROZEN)

# The committed table must be the one that this layout gives.
check-eco-frozen: $(ECO_BUILD)/11_eco.odb
	$(PYTHON) scripts/eco_frozen.py $(ECO_BUILD)/reports/eco_change.txt > $(ECO_BUILD)/frozen.toml
	@cmp -s $(ECO_BUILD)/frozen.toml $(ECO_FROZEN) \
	  || { echo "FAIL $(ECO_FROZEN) is not the table of this layout: run make eco-frozen and commit it"; \
	       diff $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml | head -20; exit 1; }
	@echo "$(ECO_FROZEN) matches the layout"

# The hand-off views and the project's own checks on the changed layout. The
# change has no placement or tree stage of its own: its stage margin counts
# from its placement round, where its new nets are estimated and every other
# net keeps the frozen extraction. That is the placement estimate whose error
# the layer RC target bounds at 4% of the period, so the margin is 38 ps.
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(ECO)
ECO_STAGE_MARGIN := 38

eco-handoff:
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD)

eco-own-checks:
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  CHECK_BUILD=build/checks_$(ECO) RTL_FILES="$(ECO_RTL_FILES)" OUTLINE_FLOORPLAN=$(BUILD)/1_floorplan.def \
	  MARGIN_STAGES=eco:$(ECO_STAGE_MARGIN):$(ECO_BUILD)/eco_placed.odb \
	  MARGIN_SPEF=build/signoff/$(DESIGN)/parasitics/SS.spef
