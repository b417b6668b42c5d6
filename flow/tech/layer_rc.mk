# Pre-route layer RC fitted to the extraction of a routed layout. It runs
# outside CI, on a layout whose sign-off run has left its SPEF.
LAYER_RC_LAYOUT ?= $(BUILD)/final.odb
LAYER_RC_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
LAYER_RC_BUILD ?= $(BUILD)/layer_rc

.PHONY: layer-rc

layer-rc: $(TECH_BUILD)/prepared
	@mkdir -p $(LAYER_RC_BUILD)
	RC_LAYOUT=$(LAYER_RC_LAYOUT) RC_TABLE=$(LAYER_RC_BUILD)/nets.txt $(PNR) flow/tech/layer_rc_nets.tcl \
	  > $(LAYER_RC_BUILD)/nets.log 2>&1 || { grep -v '^\[' $(LAYER_RC_BUILD)/nets.log | tail -20; exit 1; }
	$(PIN) $(PYTHON) flow/tech/fit_layer_rc.py $(LAYER_RC_BUILD)/nets.txt $(LAYER_RC_SPEF) $(PLATFORM_DIR) \
	  "$(LAYER_RC_LAYOUT) and $(LAYER_RC_SPEF)" > $(LAYER_RC_BUILD)/layer_rc.tcl 2> $(LAYER_RC_BUILD)/fit.txt \
	  || { cat $(LAYER_RC_BUILD)/fit.txt; exit 1; }
	cat $(LAYER_RC_BUILD)/fit.txt
	cp $(LAYER_RC_BUILD)/layer_rc.tcl flow/tech/layer_rc.tcl
