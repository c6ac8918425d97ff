# ==============================================================================
# counters.mk                Status counter saturation runs and mutants
# ==============================================================================

SATURATION_DIR     ?= $(BUILD)/counter-saturation
SATURATION_NETLIST ?= $(FINAL_NETLIST)
COUNTER_MUTANTS    := $(sort $(wildcard tests/cases/counter_*.sed))

# ------------------------------------------------------------------------------
# Saturation runs
# ------------------------------------------------------------------------------

# Each run takes one counter to 0xFFFF by traffic and steps it further. The
# four runs are too long for the sign-off bench, so they stand apart and run
# side by side.
.PHONY: counter-saturation counter-saturation-netlist counter-mutants
counter-saturation:
	scripts/counter_saturation.sh --rtl rtl $(SATURATION_DIR)/rtl

counter-saturation-netlist: $(SATURATION_NETLIST)
	scripts/counter_saturation.sh --netlist $(SATURATION_NETLIST) $(SATURATION_DIR)/netlist

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# Each case edits a copy of the RTL. Every copy must fail a saturation run,
# and a copy that fails to build or run is not taken as caught.
counter-mutants:
	@test -n "$(COUNTER_MUTANTS)" || { echo "== no counter mutants in tests/cases"; exit 1; }
	@for case in $(COUNTER_MUTANTS); do \
	   name=$$(basename $$case .sed); \
	   copy=$(SATURATION_DIR)/$$name; \
	   rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	   for file in $$copy/rtl/*.sv; do sed -i -f $$case $$file; done; \
	   if diff -rq rtl $$copy/rtl > /dev/null; then echo "== the mutant $$name matched nothing"; exit 1; fi; \
	   scripts/counter_saturation.sh --rtl $$copy/rtl $$copy/runs > $$copy/runs.log 2>&1; \
	   status=$$?; \
	   if [ $$status -eq 0 ]; then echo "== the mutant $$name passed the saturation runs"; exit 1; fi; \
	   if [ $$status -ne 1 ]; then tail -n 3 $$copy/runs.log; echo "== the mutant $$name did not run"; exit 1; fi; \
	   echo "== the mutant $$name was caught by $$(grep '^FAIL  counter=' $$copy/runs.log | awk '{print $$2}' | paste -sd' ')"; \
	 done
	@echo "== $(words $(COUNTER_MUTANTS)) counter mutants caught"
