# Engineering change 3, the two functional mends of release 1.3: the wait of
# a pose that misses slice 0's deadline at a one-row last slice, and the
# drain of camera rows of one pixel. It is made on the routed layout of
# release 1.2 with that layout's sign-off extraction. Its sources are copies
# of the frozen sources with the patches of both earlier changes and then its
# own applied.

ECO3 := eco3
ECO3_BUILD := build/$(ECO3)
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_CONFIG := signoff/$(DESIGN)_$(ECO3).toml
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/$(ECO3)/*.patch))
ECO3_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/$(ECO3)/design.json"))["files"]))')
ECO3_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(ECO3)

.PHONY: eco3-src eco3-bench eco3-synth eco3-layout eco3-frozen check-eco3-frozen eco3-handoff eco3-own-checks

eco3-src: $(ECO3_SRC)/patched

$(ECO3_BUILD)/stamps/src.stamp: FORCE
	@mkdir -p $(ECO3_BUILD)/stamps
	@scripts/content_stamp.sh $@ $(RTL_FILES) $(wildcard tb/*.sv model/*.sv) $(ECO3_PATCHES)

# the patches in order; one that no longer applies exactly stops the build
$(ECO3_SRC)/patched: $(ECO3_BUILD)/stamps/src.stamp
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch; \
	done
	touch $@

eco3-bench: $(ECO3_SRC)/patched
	signoff run $(ECO3_CONFIG) --only lock,design,bench --out build/signoff/$(ECO3)_bench

eco3-synth: $(ECO3_BUILD)/synth.v

ifneq ($(BUILD),$(ECO3_BUILD))
$(ECO3_BUILD)/synth.v: $(ECO3_SRC)/patched FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO3_BUILD) RTL_FILES="$(ECO3_RTL_FILES)"

# cones of the changed endpoints and the new registers, against the netlist
# of release 1.2
$(ECO3_BUILD)/stamps/cones.stamp: FORCE $(ECO2_BUILD)/synth.v $(ECO3_BUILD)/synth.v $(TECH_BUILD)/prepared
	@scripts/content_stamp.sh $@ scripts/eco_cones.py $(ECO2_BUILD)/synth.v $(ECO3_BUILD)/synth.v

$(ECO3_BUILD)/cones.txt: $(ECO3_BUILD)/stamps/cones.stamp
	@mkdir -p $(ECO3_BUILD)/reports
	$(PIN) $(PYTHON) scripts/eco_cones.py --new-registers $(ECO2_BUILD)/synth.v $(ECO3_BUILD)/synth.v $@ $(ECO_LIBERTY) \
	  > $(ECO3_BUILD)/reports/eco_cones.txt || { tail -5 $(ECO3_BUILD)/reports/eco_cones.txt; exit 1; }
	grep -v '^changed' $(ECO3_BUILD)/reports/eco_cones.txt

# the change on the routed layout of release 1.2, with its sign-off
# parasitics
ECO3_PARASITICS := $(wildcard $(ECO2_SIGNOFF_OUT)/parasitics/*.spef)

eco3-layout: $(ECO3_BUILD)/final.def $(ECO3_BUILD)/final.gds

$(ECO3_BUILD)/stamps/eco.stamp: FORCE $(ECO3_BUILD)/cones.txt $(ECO2_BUILD)/final.odb
	@scripts/content_stamp.sh $@ flow/$(ECO3).tcl eco/$(ECO3)/config.tcl tools/eco_options.tcl $(LAYOUT_COMMON) \
	  $(LAYOUT_MODES) $(ECO3_BUILD)/cones.txt $(ECO2_BUILD)/final.odb $(ECO3_PARASITICS)

$(ECO3_BUILD)/11_eco.odb: $(ECO3_BUILD)/stamps/eco.stamp $(TECH_BUILD)/prepared
	@mkdir -p $(ECO3_BUILD)/logs $(ECO3_BUILD)/reports
	FLOW_BUILD=$(ECO3_BUILD) $(PNR_ROUTE) flow/$(ECO3).tcl > $(ECO3_BUILD)/logs/$(ECO3).log 2>&1 \
	  || { tail -20 $(ECO3_BUILD)/logs/$(ECO3).log; exit 1; }

$(ECO3_BUILD)/eco_placed.odb $(ECO3_BUILD)/11_eco.def: $(ECO3_BUILD)/11_eco.odb ;

$(ECO3_BUILD)/stamps/final.stamp: FORCE $(ECO3_BUILD)/11_eco.odb
	@scripts/content_stamp.sh $@ flow/final.tcl $(LAYOUT_COMMON) $(LAYOUT_MODES) $(ECO3_BUILD)/11_eco.odb

$(ECO3_BUILD)/final.odb: $(ECO3_BUILD)/stamps/final.stamp $(TECH_BUILD)/prepared
	FLOW_BUILD=$(ECO3_BUILD) $(PNR) flow/final.tcl > $(ECO3_BUILD)/logs/final.log 2>&1 \
	  || { tail -20 $(ECO3_BUILD)/logs/final.log; exit 1; }

$(ECO3_BUILD)/final.def $(ECO3_BUILD)/final.v $(ECO3_BUILD)/final_logic.v $(ECO3_BUILD)/final.spef: $(ECO3_BUILD)/final.odb ;

$(ECO3_BUILD)/final.gds: $(ECO3_BUILD)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@ > $(ECO3_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO3_BUILD)/logs/gds.log; exit 1; }
endif

# the [frozen] table of the change's sign-off, written from its layout stage
ECO3_FROZEN := signoff/$(DESIGN)_$(ECO3).frozen.toml

eco3-frozen: $(ECO3_BUILD)/11_eco.odb
	$(PYTHON) scripts/eco_frozen.py --change 3 $(ECO3_BUILD)/reports/eco_change.txt > $(ECO3_FROZEN)

check-eco3-frozen: $(ECO3_BUILD)/11_eco.odb
	$(PYTHON) scripts/eco_frozen.py --change 3 $(ECO3_BUILD)/reports/eco_change.txt > $(ECO3_BUILD)/frozen.toml
	@cmp -s $(ECO3_BUILD)/frozen.toml $(ECO3_FROZEN) \
	  || { echo "FAIL $(ECO3_FROZEN) is not the table of this layout: run make eco3-frozen and commit it"; \
	       diff $(ECO3_FROZEN) $(ECO3_BUILD)/frozen.toml | head -20; exit 1; }
	@echo "$(ECO3_FROZEN) matches the layout"

# The change's stage margin counts from its placement round, as the earlier
# changes' do.
ECO3_STAGE_MARGIN := 38

eco3-handoff:
	$(MAKE) --no-print-directory handoff BUILD=$(ECO3_BUILD)

eco3-own-checks:
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO3_BUILD) SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT) \
	  CHECK_BUILD=build/checks_$(ECO3) RTL_FILES="$(ECO3_RTL_FILES)" OUTLINE_FLOORPLAN=$(BUILD)/1_floorplan.def \
	  MARGIN_STAGES=eco:$(ECO3_STAGE_MARGIN):$(ECO3_BUILD)/eco_placed.odb \
	  MARGIN_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/SS.spef

# Each fault of tests/cases takes one of the change's mends back out of a
# copy of its sources, and the bench run that covers the mend must fail on
# that case's own check, whose message is given here. The copy without a
# fault must pass the same run. The sign-off bench group runs them from a
# configuration of its own.
ECO3_FAULT_BUILD := build/eco3_faults
ECO3_FAULT_CONFIG := tests/cases/eco3_faults.toml

# fault, run
ECO3_FAULTS := none:slices none:camera_errors pose_wait_unmended:slices drain_unmended:camera_errors

.PHONY: check-eco3-faults
check-eco3-faults: $(ECO3_SRC)/patched
	@failed=""; \
	for entry in $(ECO3_FAULTS); do \
	  IFS=: read -r fault run <<< "$$entry"; \
	  case $$fault in \
	    pose_wait_unmended) expected="pose_ready low at" ;; \
	    drain_unmended) expected="pixels dropped at one pixel every two cycles" ;; \
	    *) expected="" ;; \
	  esac; \
	  name=$$fault-$$run; \
	  copy=$(ECO3_FAULT_BUILD)/$$name; \
	  out=build/signoff/eco3_fault_$$name; \
	  rm -rf $$copy $$out; \
	  mkdir -p $$copy; \
	  cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $$copy/; \
	  if [ $$fault != none ] && ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$copy \
	      < tests/cases/eco3_$$fault.patch > $$copy/patch.log 2>&1; then \
	    echo "$$fault: FAIL the patch does not apply"; failed="$$failed $$fault"; continue; \
	  fi; \
	  $(PYTHON) scripts/design_copy.py eco/$(ECO3)/design.json $(ECO3_SRC) $$copy --run +test=$$run > $$copy/design.json; \
	  start=$$SECONDS; \
	  status=0; \
	  signoff run $(ECO3_FAULT_CONFIG) -D copy=$$name --only design,bench --out $$out > $$copy/signoff.log 2>&1 || status=$$?; \
	  seconds=$$((SECONDS - start)); \
	  log=$$out/bench/run.test=$$run.log; \
	  errors=$$(grep -c '^ERROR' $$log 2>/dev/null || true); \
	  if [ $$fault = none ]; then \
	    if [ $$status -eq 0 ] && [ "$$errors" = 0 ] && grep -q '^BENCH PASS' $$log; then \
	      echo "$$fault: passes the $$run run in $$seconds s"; \
	    else \
	      echo "$$fault: FAIL the sources without a fault fail the $$run run (exit $$status, $${errors:-no} errors)"; \
	      tail -4 $$copy/signoff.log; failed="$$failed $$name"; \
	    fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "$$fault: FAIL the $$run run passes"; failed="$$failed $$name"; \
	  elif grep -q "^ERROR.*$$expected" $$log; then \
	    echo "$$fault: fails the $$run run on \"$$expected\" in $$seconds s"; \
	    grep "^ERROR.*$$expected" $$log | sed 's/^/  /'; \
	  else \
	    echo "$$fault: FAIL the $$run run fails, but not on \"$$expected\" (exit $$status)"; \
	    tail -4 $$copy/signoff.log; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.3 faults not caught as planned:$$failed"; exit 1; fi
