# ==============================================================================
# proof.mk                   Clock controller power-up proofs
# ==============================================================================

PROOF_DIR   := $(BUILD)/clock_controller_proof
PROOF_SBY   := formal/clock_controller_power_up.sby
PROOF_JOBS  ?= 4
PROOF_TASKS := convergence convergence_cover whole_pulses whole_pulses_cover \
               func func_cover shift shift_cover capture capture_cover
PROOF_LATE  := convergence_late_settle

# run_sby: log name, tasks
run_sby = sby -f -j $(PROOF_JOBS) --prefix $(PROOF_DIR)/power_up $(PROOF_SBY) $(2) > $(PROOF_DIR)/$(1).log 2>&1

.PHONY: clock-controller-proof clock-controller-proof-bad

# ------------------------------------------------------------------------------
# Proofs on the RTL
# ------------------------------------------------------------------------------

# Every task must end in PASS. A failed, undecided or timed-out task ends in
# another status and makes sby exit with an error, and so does a tool fault.
clock-controller-proof:
	@echo "== clock_controller_proof"
	@mkdir -p $(PROOF_DIR)
	@if ! $(call run_sby,proof,$(PROOF_TASKS)); then \
	   grep -E 'DONE|failed assertion|ERROR' $(PROOF_DIR)/proof.log | tail -n 20; \
	   echo "== clock_controller_proof failed, see $(PROOF_DIR)/proof.log"; exit 1; fi
	@for task in $(PROOF_TASKS); do \
	   result=$(PROOF_DIR)/power_up_$$task/PASS; \
	   test -f $$result || { echo "== $$task did not pass"; exit 1; }; \
	   if grep -q 'successful proof by k-induction' $$result; then echo "$$task: proved by k-induction"; \
	   else echo "$$task: $$(grep -c 'reached cover' $$result) covers reached"; fi; \
	 done
	@echo "== clock_controller_proof passed"

# ------------------------------------------------------------------------------
# Late-settling copy
# ------------------------------------------------------------------------------

# The copy with a third scan_en stage must fail the bound itself, with a
# trace, and not merely leave the proof undecided.
clock-controller-proof-bad:
	@echo "== clock_controller_proof_bad"
	@mkdir -p $(PROOF_DIR)
	@if $(call run_sby,proof_late_settle,$(PROOF_LATE)); then \
	   echo "== the proof passed the controller that settles one edge late"; exit 1; fi
	@test -f $(PROOF_DIR)/power_up_$(PROOF_LATE)/FAIL || { \
	   tail -n 5 $(PROOF_DIR)/proof_late_settle.log; echo "== the proof of the late copy ended without a failure"; exit 1; }
	@grep -q 'failed assertion clock_controller_convergence.flops_equal_after_edge_5 ' $(PROOF_DIR)/power_up_$(PROOF_LATE)/FAIL
	@grep -q 'failed assertion clock_controller_convergence.pll_leg_equal_from_edge_6 ' $(PROOF_DIR)/power_up_$(PROOF_LATE)/FAIL
	@awk '/failed assertion/ && / step [0-9]+$$/ { name = $$3; sub(/.*\./, "", name); \
	   if (!(name in first) || $$NF < first[name]) first[name] = $$NF } \
	   END { for (name in first) print first[name], name }' $(PROOF_DIR)/power_up_$(PROOF_LATE)/FAIL | \
	   sort -n | awk '{ print "first failure at step " $$1 ": " $$2 }'
	@echo "== the proof failed on the controller that settles one edge late, as it must"
