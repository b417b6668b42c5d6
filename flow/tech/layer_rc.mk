# Pre-route layer RC fitted to the extraction of a routed layout. It runs
# outside CI, on a layout whose sign-off run has left its SPEF.
LAYER_RC_LAYOUT ?= $(BUILD)/final.odb
LAYER_RC_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
LAYER_RC_BUILD ?= $(BUILD)/layer_rc

.PHONY: layer-rc ndr-estimate

layer-rc: $(TECH_BUILD)/prepared
	@mkdir -p $(LAYER_RC_BUILD)
	RC_LAYOUT=$(LAYER_RC_LAYOUT) RC_TABLE=$(LAYER_RC_BUILD)/nets.txt $(PNR) flow/tech/layer_rc_nets.tcl \
	  > $(LAYER_RC_BUILD)/nets.log 2>&1 || { grep -v '^\[' $(LAYER_RC_BUILD)/nets.log | tail -20; exit 1; }
	$(PIN) $(PYTHON) flow/tech/fit_layer_rc.py $(LAYER_RC_BUILD)/nets.txt $(LAYER_RC_SPEF) $(PLATFORM_DIR) \
	  "$(LAYER_RC_LAYOUT) and $(LAYER_RC_SPEF)" > $(LAYER_RC_BUILD)/layer_rc.tcl 2> $(LAYER_RC_BUILD)/fit.txt \
	  || { cat $(LAYER_RC_BUILD)/fit.txt; exit 1; }
	cat $(LAYER_RC_BUILD)/fit.txt
	cp $(LAYER_RC_BUILD)/layer_rc.tcl flow/tech/layer_rc.tcl

# Placement estimate of one double-spaced net with its rule, without a rule
# and with a rule of twice the width, and after a buffer splits it, beside
# its sign-off extraction. The default net carries address bit 7 to the
# registers of strip banks 5, 7 and 9 in the layout of release 1.2, and
# another layout needs a net of its own.
NDR_LAYOUT ?= $(ECO2_BUILD)/final.odb
NDR_SPEF ?= $(ECO2_SIGNOFF_OUT)/parasitics/SS.spef
NDR_NET ?= net1226
NDR_ESTIMATE_BUILD ?= build/ndr_estimate

ndr-estimate: $(TECH_BUILD)/prepared
	@mkdir -p $(NDR_ESTIMATE_BUILD)
	@rm -f $(NDR_ESTIMATE_BUILD)/report.txt
	NDR_LAYOUT=$(NDR_LAYOUT) NDR_SPEF=$(NDR_SPEF) NDR_NET='$(NDR_NET)' NDR_OUT=$(NDR_ESTIMATE_BUILD) \
	  $(PNR) flow/tech/ndr_estimate.tcl > $(NDR_ESTIMATE_BUILD)/ndr_estimate.log 2>&1 \
	  || { grep -v '^\[' $(NDR_ESTIMATE_BUILD)/ndr_estimate.log | tail -5; exit 1; }
	cat $(NDR_ESTIMATE_BUILD)/report.txt
