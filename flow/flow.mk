-include tools/pnr_extra.mk
PYTHON ?= python3
LAYOUT_COMMON := flow/config.tcl $(filter-out flow/tech/ndr_estimate.tcl,$(wildcard tools/layout_options.tcl flow/tech/*.tcl flow/tech/*.txt))
LAYOUT_SDC := constraints/func.sdc constraints/resets.tcl constraints/crossings.tcl
LAYOUT_MODES := $(LAYOUT_SDC) constraints/shift.sdc flow/shift_mode.tcl

.PHONY: place cts route gds final picture

place: $(BUILD)/placed.def
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/final.def
gds: $(BUILD)/final.gds
final: $(BUILD)/synth.v $(BUILD)/final.def $(BUILD)/final.gds

# Each stage reads the database of the one before it and writes its own
# database and DEF. It is redone when the content of its inputs changes, not
# their dates.
define layout_stage
$(BUILD)/stamps/$(1).stamp: FORCE $(2)
	@scripts/content_stamp.sh $$@ flow/$(1).tcl $(LAYOUT_COMMON) $(2)

$(BUILD)/$(3).odb: $(BUILD)/stamps/$(1).stamp $(TECH_BUILD)/prepared
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	FLOW_BUILD=$(BUILD) $(or $(4),$(PNR)) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }

$(BUILD)/$(3).def: $(BUILD)/$(3).odb ;
endef

# The changes' folders hold layouts made by their own rules (eco/eco.mk,
# eco/eco2.mk, eco/eco3.mk). Their hand-off and checks run this makefile with
# BUILD set to such a folder, where the frozen stages must not rebuild it from
# scratch.
ifeq ($(filter $(BUILD),$(ECO_BUILD) $(ECO2_BUILD) $(ECO3_BUILD)),)
$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v $(LAYOUT_SDC),1_floorplan))
$(eval $(call layout_stage,taps,$(BUILD)/1_floorplan.odb,2_taps))
$(eval $(call layout_stage,pdn,$(BUILD)/2_taps.odb,3_pdn))
$(eval $(call layout_stage,scan_swap,$(BUILD)/3_pdn.odb,4_scan_swap))
$(eval $(call layout_stage,global_place,$(BUILD)/4_scan_swap.odb $(LAYOUT_SDC),5_global_place))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/5_global_place.odb,6_scan_stitch))
$(eval $(call layout_stage,place_repair,$(BUILD)/6_scan_stitch.odb $(LAYOUT_SDC) flow/long_nets.tcl,7_placed))

$(BUILD)/placed.def $(BUILD)/placed.v: $(BUILD)/7_placed.odb ;

$(eval $(call layout_stage,cts,$(BUILD)/7_placed.odb $(LAYOUT_MODES),8_cts))
$(eval $(call layout_stage,global_route,$(BUILD)/8_cts.odb $(LAYOUT_MODES) flow/long_nets.tcl,9_global_route))
$(eval $(call layout_stage,detail_route,$(BUILD)/9_global_route.odb $(LAYOUT_MODES),10_routed,$(PNR_ROUTE)))
$(eval $(call layout_stage,eco_hold,$(BUILD)/10_routed.odb $(LAYOUT_MODES),11_eco,$(PNR_ROUTE)))
$(eval $(call layout_stage,final,$(BUILD)/11_eco.odb $(LAYOUT_MODES),final))

$(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# The layout is streamed with the platform's layer map, each standard cell
# kept as an instance of its own GDS. The macros have no GDS and stay empty.
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $(BUILD)/final.def $@ > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
endif

# the committed layout pictures
picture: doc/images/placed.png doc/images/routed.png

doc/images/placed.png: $(BUILD)/placed.def flow/picture.py
	@mkdir -p doc/images
	$(PYTHON) flow/picture.py $(BUILD)/placed.def $@

doc/images/routed.png: $(BUILD)/final.def flow/picture.py
	@mkdir -p doc/images
	$(PYTHON) flow/picture.py $(BUILD)/final.def $@
