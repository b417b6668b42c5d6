# The checks read the final layout and netlist, or the placed ones until the
# final exist.

CHECK_BUILD := build/checks
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
CHECK_NETLIST = $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/placed.v)
CHECK_DEF = $(firstword $(wildcard $(BUILD)/final.def) $(BUILD)/placed.def)
CHECK_ODB = $(firstword $(wildcard $(BUILD)/final.odb) $(BUILD)/7_placed.odb)
CLOCK_PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * json.load(open("design.json"))["clocks"][0]["period_ns"]))')

# stage, margin in ps, database
MARGIN_STAGES ?= placement:100:$(BUILD)/7_placed.odb tree:65:$(BUILD)/8_cts.odb route:65:$(BUILD)/9_global_route.odb
# the start layout's extraction, for a stage that places cells on a routed layout
MARGIN_SPEF ?=
# the floorplan that froze the outline
OUTLINE_FLOORPLAN ?= $(BUILD)/1_floorplan.def

OWN_CHECKS := check-scan check-slvt check-dont-use check-clock-cells check-outline check-margins check-rc check-xprop

.PHONY: own-checks $(OWN_CHECKS) check-cases macro-clocks

include tools/checks.mk

# every check runs, and the target fails if any did
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

check-scan: $(TECH_BUILD)/prepared
	@mkdir -p $(CHECK_BUILD)/scan
	$(PYTHON) scripts/check_scan.py $(CHECK_NETLIST) $(TECH_BUILD)/lib/tt $(CHECK_BUILD)/scan \
	  $(SCAN_MACRO_MODELS) -- $(SCAN_SIM)

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(CHECK_NETLIST) $(SLVT_LIMIT)

check-dont-use:
	$(PYTHON) scripts/check_dont_use.py $(CHECK_NETLIST)

check-clock-cells: $(TECH_BUILD)/prepared
	@mkdir -p $(CHECK_BUILD)
	CHECK_LAYOUT=$(CHECK_ODB) $(PNR) scripts/check_clock_cells.tcl > $(CHECK_BUILD)/clock_cells.log 2>&1 \
	  || { grep -v '^\[' $(CHECK_BUILD)/clock_cells.log | tail -30; exit 1; }
	@grep -v '^\[' $(CHECK_BUILD)/clock_cells.log | grep -v 'generated-by'

check-outline:
	$(PYTHON) scripts/check_outline.py $(OUTLINE_FLOORPLAN) $(CHECK_DEF)

# Each stage's slack list is written afresh, so a stale list never stands in
# for a database that is missing.
check-margins: $(TECH_BUILD)/prepared
	@mkdir -p $(CHECK_BUILD)/margins
	@for entry in $(MARGIN_STAGES); do \
	  IFS=: read -r stage margin layout <<< "$$entry"; \
	  rm -f $(CHECK_BUILD)/margins/$$stage.txt; \
	  echo "slack list of $$stage from $$layout"; \
	  CHECK_LAYOUT=$$layout CHECK_STAGE=$$stage CHECK_OUTPUT=$(CHECK_BUILD)/margins/$$stage.txt CHECK_SPEF=$(MARGIN_SPEF) \
	    $(PNR) scripts/check_margins.tcl > $(CHECK_BUILD)/margins/$$stage.log 2>&1 \
	    || grep '^FAIL' $(CHECK_BUILD)/margins/$$stage.log || true; \
	done
	$(PYTHON) scripts/check_margins.py $(SIGNOFF_OUT)/timing/func/SS/sta.tsv \
	  $(foreach entry,$(MARGIN_STAGES),$(word 1,$(subst :, ,$(entry))):$(word 2,$(subst :, ,$(entry))):$(CHECK_BUILD)/margins/$(word 1,$(subst :, ,$(entry))).txt)

# Sign-off's SPEF is used where a sign-off run has left one, else the
# layout is extracted here with the kit's rules.
check-rc: $(TECH_BUILD)/prepared
	@rm -rf $(CHECK_BUILD)/rc
	@mkdir -p $(CHECK_BUILD)/rc
	CHECK_LAYOUT=$(BUILD)/final.odb CHECK_OUT=$(CHECK_BUILD)/rc CHECK_SPEF=$(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef) \
	  $(PNR) scripts/check_rc.tcl > $(CHECK_BUILD)/rc.log 2>&1 \
	  || { grep -v '^\[' $(CHECK_BUILD)/rc.log | tail -20; exit 1; }
	$(PYTHON) scripts/check_rc.py $(CHECK_BUILD)/rc $(CLOCK_PERIOD_PS)

# Macro clock arrivals, leads and pin slews, one corner a session. Sign-off
# extracts once, with one set of RC rules, and writes that SPEF under each
# corner's name (SS, TT and FF), so the corners differ only in their cells.
# A corner that fails leaves no table, and the comparison fails on it.
MACRO_CLOCK_LAYOUT ?= $(BUILD)/final.odb
MACRO_CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
MACRO_CLOCK_OUT ?= $(CHECK_BUILD)/macro_clocks
MACRO_CLOCK_REFERENCE ?=
MACRO_LEAD_TOLERANCE := 8
# Sign-off's clock-pin slew bar for asap7 (clock_slew_ps) stands at the
# typical corner. It is held here at every corner.
MACRO_CLOCK_SLEW_LIMIT := 60

macro-clocks: $(TECH_BUILD)/prepared
	@mkdir -p $(MACRO_CLOCK_OUT)
	@for corner in SS TT FF; do \
	  echo "macro clocks at $$corner from $(MACRO_CLOCK_LAYOUT) and $(MACRO_CLOCK_SPEF_DIR)/$$corner.spef"; \
	  rm -f $(MACRO_CLOCK_OUT)/$$corner.tsv; \
	  CHECK_LAYOUT=$(MACRO_CLOCK_LAYOUT) CHECK_CORNER=$$corner CHECK_SPEF=$(MACRO_CLOCK_SPEF_DIR)/$$corner.spef \
	    CHECK_OUTPUT=$(MACRO_CLOCK_OUT)/$$corner.tsv $(PNR) scripts/macro_clocks.tcl > $(MACRO_CLOCK_OUT)/$$corner.log 2>&1 \
	    || grep '^FAIL' $(MACRO_CLOCK_OUT)/$$corner.log || tail -5 $(MACRO_CLOCK_OUT)/$$corner.log; \
	done
	$(PYTHON) scripts/macro_clocks.py $(MACRO_CLOCK_OUT) $(if $(MACRO_CLOCK_REFERENCE),--reference $(MACRO_CLOCK_REFERENCE)) \
	  --tolerance $(MACRO_LEAD_TOLERANCE) --slew-limit $(MACRO_CLOCK_SLEW_LIMIT)

# Each check once on a bad input, which it must fail.
CASE_BUILD := $(CHECK_BUILD)/cases

define expect_failure
	@if $(2) > $(CASE_BUILD)/$(1).log 2>&1; then \
	  echo "$(1): passed a bad input"; exit 1; \
	else \
	  echo "$(1): fails as it must"; grep -h '^FAIL\|^ERROR' $(CASE_BUILD)/$(1).log | head -4 | sed 's/^/  /'; \
	fi
endef

check-cases: $(TECH_BUILD)/prepared
	@mkdir -p $(CASE_BUILD)
	$(PYTHON) tests/cases/scan_enable_cut.py $(BUILD)/placed.v $(CASE_BUILD)/scan_enable_cut.v
	$(call expect_failure,scan,$(PYTHON) scripts/check_scan.py $(CASE_BUILD)/scan_enable_cut.v $(TECH_BUILD)/lib/tt \
	  $(CASE_BUILD)/scan $(SCAN_MACRO_MODELS) -- $(SCAN_SIM))
	sed -e 's/^set scan_chains_core .*/set scan_chains_core 5/' -e 's/^set scan_chains_ring .*/set scan_chains_ring 3/' \
	  flow/config.tcl > $(CASE_BUILD)/chain_split.tcl
	$(call expect_failure,chain_split,$(PYTHON) scripts/check_floorplan.py $(BUILD) $(CASE_BUILD)/chain_split.tcl)
	$(call expect_failure,slvt,$(PYTHON) scripts/check_slvt.py tests/cases/slvt.v $(SLVT_LIMIT))
	$(call expect_failure,dont_use,$(PYTHON) scripts/check_dont_use.py tests/cases/dont_use.v)
	CHECK_LAYOUT=$(BUILD)/7_placed.odb CHECK_OUTPUT=$(CASE_BUILD)/clock_cell_resized.odb \
	  $(PNR) tests/cases/clock_cell_resized.tcl > $(CASE_BUILD)/clock_cell_resized.log 2>&1
	$(call expect_failure,clock_cells,CHECK_LAYOUT=$(CASE_BUILD)/clock_cell_resized.odb $(PNR) scripts/check_clock_cells.tcl)
	$(call expect_failure,outline,$(PYTHON) scripts/check_outline.py $(BUILD)/1_floorplan.def tests/cases/outline.def)
	$(call expect_failure,margins,$(PYTHON) scripts/check_margins.py tests/cases/margins/sta.tsv tree:65:tests/cases/margins/tree.txt)
	$(call expect_failure,margin_route_unrouted,CHECK_LAYOUT=$(BUILD)/8_cts.odb CHECK_STAGE=route \
	  CHECK_OUTPUT=$(CASE_BUILD)/margin_route.txt $(PNR) scripts/check_margins.tcl)
	$(call expect_failure,rc,$(PYTHON) scripts/check_rc.py tests/cases/rc $(CLOCK_PERIOD_PS))
	$(call expect_failure,rc_scatter,$(PYTHON) scripts/check_rc.py tests/cases/rc_scatter $(CLOCK_PERIOD_PS))
	$(call expect_failure,ndr_estimate,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ndr-estimate \
	  NDR_NET=no_such_net NDR_ESTIMATE_BUILD=$(CASE_BUILD)/ndr_estimate)
	$(call expect_failure,macro_clocks,$(PYTHON) scripts/macro_clocks.py tests/cases/macro_clocks/changed \
	  --reference tests/cases/macro_clocks/reference --tolerance $(MACRO_LEAD_TOLERANCE) --slew-limit $(MACRO_CLOCK_SLEW_LIMIT))
	tclsh tests/cases/handoff_views.tcl $(BUILD)/handoff $(CASE_BUILD)/handoff
	$(call expect_failure,handoff,HANDOFF_DIR=$(CASE_BUILD)/handoff $(PNR) flow/handoff_check.tcl)
	$(call expect_failure,eco_frozen,$(PYTHON) scripts/eco_frozen.py tests/cases/eco_change_miscounted.txt)
	$(call expect_failure,eco_frozen_stale,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-eco-frozen ECO_FROZEN=tests/cases/eco_frozen_stale.toml)
	$(call expect_failure,eco_margin_spef,CHECK_LAYOUT=$(BUILD)/final.odb CHECK_STAGE=eco CHECK_OUTPUT=$(CASE_BUILD)/eco_margin.txt $(PNR) scripts/check_margins.tcl)
	$(call expect_failure,xprop,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop CHECK_BUILD=$(CASE_BUILD) XPROP_MODELS="$(XPROP_CASE_MODELS)")
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-eco2-faults
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-eco3-faults
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-directed-faults
