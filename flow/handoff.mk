HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SOURCE := $(HANDOFF_WORK)/source.txt
HANDOFF_CORNERS := ss ff tt
HANDOFF_LAYOUT_VIEWS := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v \
  $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef
HANDOFF_SDC := $(HANDOFF)/$(DESIGN).sdc $(HANDOFF)/$(DESIGN)_shift.sdc
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SDC) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)

.PHONY: handoff check-handoff handoff-compare

handoff: check-handoff

# The commit and the layout that every view records. The file is rewritten
# only when either changes, so a new commit renews every view.
$(HANDOFF_SOURCE): FORCE $(BUILD)/final.odb $(BUILD)/final.def
	@mkdir -p $(@D)
	@line="commit $$(git describe --always --dirty --abbrev=12), layout $(BUILD)/final.def sha256 $$(sha256sum < $(BUILD)/final.def | cut -d' ' -f1)"; \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$line" ]; then echo "$$line" > $@; fi

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds $(HANDOFF_SOURCE)
	cp $< $@

# abstract, netlists and parasitics
$(HANDOFF_LAYOUT_VIEWS) &: $(BUILD)/final.odb $(HANDOFF_SOURCE) flow/handoff_layout.tcl flow/config.tcl
	FLOW_BUILD=$(BUILD) HANDOFF_SOURCE="$$(cat $(HANDOFF_SOURCE))" $(PNR) flow/handoff_layout.tcl \
	  > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }

# one session for each corner's timing view
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef flow/handoff_liberty.tcl \
  $(LAYOUT_COMMON) $(LAYOUT_SDC) $(TECH_BUILD)/prepared
	FLOW_BUILD=$(BUILD) HANDOFF_CORNER=$* HANDOFF_SOURCE="$$(cat $(HANDOFF_SOURCE))" $(PNR) flow/handoff_liberty.tcl \
	  > $(HANDOFF_WORK)/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }

$(HANDOFF)/$(DESIGN).sdc: HANDOFF_MODE := func
$(HANDOFF)/$(DESIGN)_shift.sdc: HANDOFF_MODE := shift
$(HANDOFF_SDC): $(HANDOFF)/$(DESIGN)_ss.spef flow/handoff_sdc.tcl $(LAYOUT_COMMON) $(LAYOUT_MODES) $(TECH_BUILD)/prepared
	FLOW_BUILD=$(BUILD) HANDOFF_MODE=$(HANDOFF_MODE) HANDOFF_SOURCE="$$(cat $(HANDOFF_SOURCE))" $(PNR) flow/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$(HANDOFF_MODE).log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$(HANDOFF_MODE).log; exit 1; }

# checksums of every view, for the files that cannot carry a header
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS)
	( echo "# $$(cat $(HANDOFF_SOURCE))"; \
	  echo "# sha256, bytes, view"; \
	  cd $(HANDOFF) && for view in $(notdir $(HANDOFF_VIEWS)); do \
	    echo "$$(sha256sum < $$view | cut -d' ' -f1) $$(stat -c %s $$view) $$view"; \
	  done ) > $@.part
	mv $@.part $@

check-handoff: $(HANDOFF)/manifest.txt
	HANDOFF_DIR=$(HANDOFF) $(PNR) flow/handoff_check.tcl > $(HANDOFF_WORK)/check.log 2>&1 \
	  || { grep '^FAIL\|^Error' $(HANDOFF_WORK)/check.log || tail -20 $(HANDOFF_WORK)/check.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/check.log

# Port paths of each view in a chip-level wrapper against the flat block,
# under the same constraints. The budgets count from the latency of the
# register that sign-off took as reference on the same layout.
HANDOFF_COMPARE_CORNERS := ss ff
CORE_CLOCK := $(shell sed -n 's/^set core_clock *//p' flow/config.tcl)

handoff-compare: $(HANDOFF)/manifest.txt
	@for corner in $(HANDOFF_COMPARE_CORNERS); do \
	  latency=$$($(PYTHON) flow/reference_latency.py $(SIGNOFF_OUT) $$corner $(CORE_CLOCK)) || { echo "$$latency"; exit 1; }; \
	  echo "$$corner: budgets from $$latency ps"; \
	  for subject in view block; do \
	    FLOW_BUILD=$(BUILD) HANDOFF_CORNER=$$corner HANDOFF_SUBJECT=$$subject HANDOFF_LATENCY=$$latency \
	      $(PNR) flow/handoff_compare.tcl > $(HANDOFF_WORK)/compare_$${corner}_$$subject.log 2>&1 \
	      || { tail -20 $(HANDOFF_WORK)/compare_$${corner}_$$subject.log; exit 1; }; \
	    grep '^RESULT' $(HANDOFF_WORK)/compare_$${corner}_$$subject.log; \
	  done; \
	done | tee $(HANDOFF_WORK)/compare.txt
