# Commands of the synthesis, layout, simulation and equivalence tools. Every
# run is pinned to four CPUs (RUN_CPUS) and uses four threads.

DESIGN ?= reproj
BUILD ?= build/$(DESIGN)
TECH_BUILD ?= build/tech
RUN_CPUS ?= 0-3
PIN := taskset -c $(RUN_CPUS)

SYNTH := $(PIN) gatesyn
PNR := $(PIN) laypnr -threads 4 -no_splash -exit
SIM := $(PIN) poppy
EQCHECK := $(PIN) eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR TECH_BUILD

TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLVT_LIMIT := 32

.PHONY: tech synth equiv-synth equiv-placed early-synth

# run-time technology copies
tech: $(TECH_BUILD)/prepared

$(TECH_BUILD)/inputs.stamp: FORCE
	@scripts/content_stamp.sh $@ flow/tech/prepare.tcl flow/tech/dont_use.txt

$(TECH_BUILD)/prepared: $(TECH_BUILD)/inputs.stamp
	tclsh flow/tech/prepare.tcl $(TECH_BUILD) > $(TECH_BUILD)/prepare.log
	touch $@

# synthesis
SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc \
  constraints/resets.tcl constraints/crossings.tcl flow/tech/dont_use.txt \
  flow/tech/layer_rc.tcl flow/tech/prepare.tcl

synth: $(BUILD)/synth.v

$(BUILD)/stamps/synth.stamp: FORCE
	@scripts/content_stamp.sh $@ $(SYNTH_INPUTS)

$(BUILD)/synth.v: $(BUILD)/stamps/synth.stamp $(TECH_BUILD)/prepared
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -rf $(BUILD)/synth_stages
	$(SYNTH) --run-record $(BUILD)/logs/synth.run.json tools/synth.tcl $(TOP) $@ \
	  $(BUILD)/synth_stages $(BUILD)/reports $(RTL_FILES) > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	tclsh scripts/unit_cells.tcl $@ $(SLVT_LIMIT) > $(BUILD)/reports/unit_cells.txt
	cat $(BUILD)/reports/unit_cells.txt

# Equivalence runs in the real folder (eqcheck refuses a path through the
# build link) with its inputs one folder below. Where the reference holds an
# x (findings.txt), any value of it is allowed in the netlist.
EQ_LIBERTY = $(realpath $(sort $(wildcard $(TECH_BUILD)/lib/ss/*.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib)
EQ_UNKNOWNS := ^(x|undriven|full_case|parallel_case)

# $(1) folder, $(2) command that copies the netlist, $(3) words for the
# reference, $(4) sed words for the job
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBERTY)) $(3) \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
	$(2)
	cp -r $(BUILD)/synth_stages $(1)/in/stages
	golden_x=$$(grep -qE '$(EQ_UNKNOWNS) ' $(1)/in/findings.txt && echo dont_care || echo free); \
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBERTY),'$(lib)',)|" -e 's|,\]|]|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" $(4) tools/equiv_job.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -20 eqcheck.out; exit 1; }
	grep Verdict $(1)/eqcheck.out
	touch $(1)/passed
endef

equiv-synth: $(BUILD)/equiv_synth/passed

$(BUILD)/equiv_synth/passed: $(BUILD)/synth.v
	$(call equiv_job,$(BUILD)/equiv_synth,cp $< $(BUILD)/equiv_synth/in/netlist.v,,-e '/@PLACED@/d')

# The placed netlist has scan: scan_en is held at 0, and the scan outputs
# leave both designs.
equiv-placed: $(BUILD)/equiv_placed/passed

$(BUILD)/equiv_placed/passed: $(BUILD)/placed.v $(BUILD)/synth.v
	$(call equiv_job,$(BUILD)/equiv_placed,tclsh tools/drop_ports.tcl $< $(BUILD)/equiv_placed/in/netlist.v scan_out,--remove-port scan_out,-e 's|^@PLACED@ ||')

# constraints and taps of the synthesized netlist, before a placement exists
early-synth: $(BUILD)/synth.v
	$(PIN) signoff run -j 4 signoff/$(DESIGN).toml --early $(BUILD)/synth.v --out build/signoff/early_synth

.PHONY: FORCE
FORCE:
