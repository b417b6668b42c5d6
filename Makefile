# reproj: RTL to placed layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := reproj
BUILD := build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: all ci bench lock mutants early check-floorplan signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

# sign-off groups run in CI
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out build/signoff/early

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py $(BUILD)

ci: mutants place equiv-placed early check-floorplan

# the whole sign-off, then the project's own checks on the same layout
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN)
	$(MAKE) own-checks

clean:
	rm -rf $(BUILD) build/signoff
