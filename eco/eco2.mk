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

# Each fault of tests/cases goes into a copy of the change's sources, and one
# testbench run on that copy must stop on the assertion given here and name
# no other. The copy without a fault must pass the same run. The sign-off
# bench group runs them from a configuration of its own.
ECO2_FAULT_BUILD := build/eco2_faults
ECO2_FAULT_CONFIG := tests/cases/eco2_faults.toml
ECO2_ASSERTIONS := a_clock_follows_enable a_read_bank_enabled a_enabled_bank_read a_word_with_valid

# fault, run, assertion
ECO2_FAULTS := none:workload: \
  gate_open:workload:a_clock_follows_enable \
  test_inverted:workload:a_clock_follows_enable \
  late_gather:workload:a_read_bank_enabled \
  late_drain:workload:a_word_with_valid \
  enable_held:workload:a_enabled_bank_read

.PHONY: check-eco2-faults
check-eco2-faults: $(ECO2_SRC)/patched
	@failed=""; \
	for entry in $(ECO2_FAULTS); do \
	  IFS=: read -r fault run expected <<< "$$entry"; \
	  copy=$(ECO2_FAULT_BUILD)/$$fault; \
	  out=build/signoff/eco2_fault_$$fault; \
	  rm -rf $$copy $$out; \
	  mkdir -p $$copy; \
	  cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $$copy/; \
	  if [ $$fault != none ] && ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$copy \
	      < tests/cases/eco2_$$fault.patch > $$copy/patch.log 2>&1; then \
	    echo "$$fault: FAIL the patch does not apply"; failed="$$failed $$fault"; continue; \
	  fi; \
	  $(PYTHON) scripts/design_copy.py eco/$(ECO2)/design.json $(ECO2_SRC) $$copy --run +test=$$run > $$copy/design.json; \
	  start=$$SECONDS; \
	  status=0; \
	  signoff run $(ECO2_FAULT_CONFIG) -D fault=$$fault --only design,bench --out $$out > $$copy/signoff.log 2>&1 || status=$$?; \
	  seconds=$$((SECONDS - start)); \
	  log=$$out/bench/run.test=$$run.log; \
	  fired=$$(for name in $(ECO2_ASSERTIONS); do grep -qw $$name $$log 2>/dev/null && echo $$name || true; done | xargs); \
	  if [ $$fault = none ]; then \
	    if [ $$status -eq 0 ] && [ -z "$$fired" ]; then \
	      echo "$$fault: passes the $$run run in $$seconds s"; \
	    else \
	      echo "$$fault: FAIL the sources without a fault fail the $$run run (exit $$status, assertions: $${fired:-none})"; \
	      tail -4 $$copy/signoff.log; failed="$$failed $$fault"; \
	    fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "$$fault: FAIL the $$run run passes"; failed="$$failed $$fault"; \
	  elif [ "$$fired" = "$$expected" ]; then \
	    echo "$$fault: fails the $$run run on $$expected in $$seconds s"; \
	    grep -m1 -w $$expected $$log | sed 's/^/  /'; \
	  else \
	    echo "$$fault: FAIL the $$run run fails on $${fired:-no assertion}, where $$expected must fail (exit $$status)"; \
	    tail -4 $$copy/signoff.log; failed="$$failed $$fault"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.2 faults not caught as planned:$$failed"; exit 1; fi
