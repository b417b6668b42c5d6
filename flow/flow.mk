PYTHON ?= python3
LAYOUT_COMMON := flow/config.tcl $(wildcard flow/tech/*.tcl flow/tech/*.txt)
LAYOUT_SDC := constraints/func.sdc constraints/resets.tcl constraints/crossings.tcl

.PHONY: place picture

place: $(BUILD)/placed.def

# Each stage reads the database of the one before it and writes its own
# database and DEF. It is redone when the content of its inputs changes, not
# their dates.
define layout_stage
$(BUILD)/stamps/$(1).stamp: FORCE $(2)
	@scripts/content_stamp.sh $$@ flow/$(1).tcl $(LAYOUT_COMMON) $(2)

$(BUILD)/$(3).odb: $(BUILD)/stamps/$(1).stamp $(TECH_BUILD)/prepared
	@mkdir -p $(BUILD)/logs
	FLOW_BUILD=$(BUILD) $(PNR) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }

$(BUILD)/$(3).def: $(BUILD)/$(3).odb ;
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v $(LAYOUT_SDC),1_floorplan))
$(eval $(call layout_stage,taps,$(BUILD)/1_floorplan.odb,2_taps))
$(eval $(call layout_stage,pdn,$(BUILD)/2_taps.odb,3_pdn))
$(eval $(call layout_stage,scan_swap,$(BUILD)/3_pdn.odb,4_scan_swap))
$(eval $(call layout_stage,global_place,$(BUILD)/4_scan_swap.odb $(LAYOUT_SDC),5_global_place))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/5_global_place.odb,6_scan_stitch))
$(eval $(call layout_stage,place_repair,$(BUILD)/6_scan_stitch.odb $(LAYOUT_SDC),7_placed))

$(BUILD)/placed.def $(BUILD)/placed.v: $(BUILD)/7_placed.odb ;

# the committed layout picture
picture: doc/images/placed.png

doc/images/placed.png: $(BUILD)/placed.def flow/picture.py
	@mkdir -p doc/images
	$(PYTHON) flow/picture.py $(BUILD)/placed.def $@
