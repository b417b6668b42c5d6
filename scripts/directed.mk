# The directed bench on the frozen sources and on those of release 1.3, each
# copy once as it is and once with each fault of tests/cases planted. The
# copy without a fault must pass both runs, and each fault must fail its
# run on that run's own check, whose message is given here.
DIRECTED_BENCH := reproj_directed_tb
DIRECTED_BUILD := build/directed_faults
DIRECTED_CONFIG := tests/cases/directed_faults.toml

# name, sources, design description, sign-off configuration
DIRECTED_SOURCES := frozen:.:design.json:$(SIGNOFF_CONFIG) \
  release_1.3:$(ECO3_SRC):eco/$(ECO3)/design.json:$(ECO3_CONFIG)

# fault, run that must catch it
DIRECTED_FAULTS := none: divide_shift_lost_bit:small_w drop_count_down:staging_full

.PHONY: check-directed-faults
check-directed-faults: $(ECO3_SRC)/patched
	@failed=""; \
	for source_entry in $(DIRECTED_SOURCES); do \
	  IFS=: read -r source from design config <<< "$$source_entry"; \
	  for entry in $(DIRECTED_FAULTS); do \
	    IFS=: read -r fault run <<< "$$entry"; \
	    case $$fault in \
	      divide_shift_lost_bit) expected="pixel [0-9]* is [0-9a-f]*, expected" ;; \
	      drop_count_down) expected="dropped_pixels is [0-9]*, expected" ;; \
	      *) expected="" ;; \
	    esac; \
	    name=$$source-$$fault; \
	    copy=$(DIRECTED_BUILD)/$$name; \
	    out=build/signoff/directed_$$name; \
	    rm -rf $$copy $$out; \
	    mkdir -p $$copy; \
	    cp -r $$from/rtl $$from/tb $$from/model $$copy/; \
	    if [ $$fault != none ] && ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$copy \
	        < tests/cases/$$fault.patch > $$copy/patch.log 2>&1; then \
	      echo "$$name: FAIL the patch does not apply"; failed="$$failed $$name"; continue; \
	    fi; \
	    $(PYTHON) scripts/design_copy.py $$design $$from $$copy --bench $$config $(DIRECTED_BENCH) > $$copy/design.json; \
	    start=$$SECONDS; \
	    status=0; \
	    signoff run $(DIRECTED_CONFIG) -D copy=$$name --only design,bench --out $$out > $$copy/signoff.log 2>&1 || status=$$?; \
	    seconds=$$((SECONDS - start)); \
	    passed=$$(grep -l '^BENCH PASS' $$out/bench/run.*.log 2>/dev/null | sed 's/.*run\.test=//; s/\.log$$//' | tr '\n' ' '); \
	    if [ $$fault = none ]; then \
	      errors=$$(cat $$out/bench/run.*.log 2>/dev/null | grep -c '^ERROR' || true); \
	      if [ $$status -eq 0 ] && [ "$$errors" = 0 ] && [ "$$passed" = "small_w staging_full " ]; then \
	        echo "$$name: passes both runs in $$seconds s"; \
	        grep -h '^camera pixels compared with W\|^burst of\|^legal rows' $$out/bench/run.*.log 2>/dev/null | sed 's/^/  /' || true; \
	      else \
	        echo "$$name: FAIL the sources without a fault fail (exit $$status, $${errors:-no} errors, passed: $${passed:-none})"; \
	        tail -4 $$copy/signoff.log; failed="$$failed $$name"; \
	      fi; \
	      continue; \
	    fi; \
	    log=$$out/bench/run.test=$$run.log; \
	    if [ $$status -eq 0 ]; then \
	      echo "$$name: FAIL both runs pass"; failed="$$failed $$name"; \
	    elif grep -q "^ERROR.*$$expected" $$log; then \
	      echo "$$name: fails the $$run run on \"$$expected\" in $$seconds s (passed: $${passed:-none})"; \
	      grep -m 3 "^ERROR.*$$expected" $$log | sed 's/^/  /'; \
	    else \
	      echo "$$name: FAIL the $$run run does not fail on \"$$expected\" (exit $$status, passed: $${passed:-none})"; \
	      tail -4 $$copy/signoff.log; failed="$$failed $$name"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "directed bench faults not caught as planned:$$failed"; exit 1; fi
