# ==============================================================================
# eco.mk                     Metal-only ECO, its views and sign-off
# ==============================================================================

ECO_DIR       ?= $(BUILD)/eco
ECO_START     ?= $(LAYOUT)/11_final.odb
ECO_START_DEF ?= $(BASE_DEF)
ECO_CHANGES   ?= eco/counter_saturation.changes

ECO_DB        := $(ECO_DIR)/12_metal_eco.odb
ECO_DEF       := $(ECO_DIR)/$(TOP).final.def
ECO_NETLIST   := $(ECO_DIR)/$(TOP).final.v
ECO_GDS       := $(ECO_DIR)/$(TOP).final.gds

# ------------------------------------------------------------------------------
# Synthesis of the shipped RTL
# ------------------------------------------------------------------------------

# The netlist of the shipped RTL, with the script and settings of the base
# layers' synthesis. Equivalence judges the changed layout against it, and
# the patch search takes the new registers' functions from it.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH     := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_IN  := $(RTL) $(SDC_FILES) tools/synth.tcl

$(STAMPS)/eco_synth: $(ECO_SYNTH_IN) FORCE
	$(call stamp,$(ECO_SYNTH_IN),$(SYNTH_VERSION) $(THREADS) $(LIBS_SS) $(LEFS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE))

$(ECO_SYNTH): $(STAMPS)/eco_synth
	@rm -rf $(ECO_SYNTH_DIR)
	@mkdir -p $(ECO_SYNTH_DIR) $(ECO_DIR)/reports
	$(call run,eco_synth,env SYNTH_SOURCES="$(RTL)" SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	  SYNTH_SDC="$(FLOW_SDC)" SDC_HELPER_DIR="$(SDC_HELPER)" SYNTH_NETLIST=$@ \
	  SYNTH_STAGES="$(ECO_SYNTH_DIR)/stages" SYNTH_HINTS="$(ECO_SYNTH_DIR)/hints" \
	  SYNTH_COUNTS="$(ECO_DIR)/reports/synth_cells.txt" $(SYNTH))
	@cat $(ECO_DIR)/reports/synth_cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# ------------------------------------------------------------------------------
# Patch search
# ------------------------------------------------------------------------------

# Counters that the change touches: name, count and step registers, widths,
# and the lowest bit at which the carry chain may be stopped. The order is
# the order in which the counters take their spares.
ECO_PATCH_COUNTERS := mismatch:5:2 poison:6:2 refused:8:2 lost:6:5
ECO_PATCH_REACH    := 100
ECO_PATCH_FANOUT   := 4
ECO_PATCH_REPORT   := $(ECO_DIR)/reports/eco_patch.rpt
ECO_PATCH_SOURCES  := scripts/eco_patch.py flow/spare_plan.tcl

eco_patch_counter = --counter $(word 1,$(1))=u_cmd_ingress.$(word 1,$(1))_count,u_cmd_ingress.$(word 1,$(1))_step_q,16,$(word 3,$(1)),$(word 2,$(1))

# Writes the change list from the base layers' netlist and placement and the
# netlist of the shipped RTL, and checks each register input of the patched
# netlist against the new one over every count and step. The list is
# committed, and make eco applies the committed one, so the target fails
# while the two differ; make eco-patch-release copies the new list.
ECO_PATCH_OUT := $(ECO_DIR)/$(notdir $(ECO_CHANGES))

ECO_PATCH_INPUTS := $(LAYOUT)/$(TOP).final.v $(ECO_START_DEF) $(ECO_SYNTH) $(ECO_PATCH_SOURCES)
eco_patch         = python3 scripts/eco_patch.py --base $(LAYOUT)/$(TOP).final.v --def $(ECO_START_DEF) \
                    --new $(ECO_SYNTH) --libs "$(LIBS_SS)" --plan flow/spare_plan.tcl \
                    $(foreach counter,$(ECO_PATCH_COUNTERS),$(call eco_patch_counter,$(subst :, ,$(counter)))) \
                    --reach $(ECO_PATCH_REACH) --fanout $(ECO_PATCH_FANOUT) --tree-first $(1)

.PHONY: eco-patch eco-patch-release
eco-patch: $(ECO_PATCH_INPUTS)
	@mkdir -p $(ECO_DIR)/reports
	$(call run,eco_patch,$(call eco_patch,--changes $(ECO_PATCH_OUT) --report $(ECO_PATCH_REPORT)))
	@grep -E '^(  check|patch|FAIL)' $(ECO_PATCH_REPORT)
	@cmp -s $(ECO_PATCH_OUT) $(ECO_CHANGES) || \
	  { echo "== $(ECO_CHANGES) differs from $(ECO_PATCH_OUT)"; exit 1; }
	@echo "== $(ECO_CHANGES) is the generator's"

eco-patch-release:
	@test -s $(ECO_PATCH_OUT) || { echo "== run make eco-patch first"; exit 1; }
	cp $(ECO_PATCH_OUT) $(ECO_CHANGES)

# The committed list alone, applied to the base netlist and compared with
# the new one. A copy without one load move of the lost counter must fail.
ECO_CHANGES_BAD := tests/cases/eco_changes_missing_move.awk

.PHONY: eco-patch-check eco-patch-check-bad
eco-patch-check: $(ECO_PATCH_INPUTS) $(ECO_CHANGES)
	$(call run,eco_patch_check,$(call eco_patch,--check $(ECO_CHANGES)))
	@grep -E '^(  check|check|FAIL)' $(LOGS)/eco_patch_check.log

eco-patch-check-bad: $(ECO_PATCH_INPUTS) $(ECO_CHANGES) $(ECO_CHANGES_BAD)
	@echo "== eco_patch_check_bad"
	@mkdir -p $(ECO_DIR)/patch_bad $(LOGS)
	@awk -f $(ECO_CHANGES_BAD) $(ECO_CHANGES) > $(ECO_DIR)/patch_bad/missing_move.changes
	@if cmp -s $(ECO_CHANGES) $(ECO_DIR)/patch_bad/missing_move.changes; then \
	  echo "== the edit of the change list matched nothing"; exit 1; fi
	@if $(call eco_patch,--check $(ECO_DIR)/patch_bad/missing_move.changes) > $(LOGS)/eco_patch_check_bad.log 2>&1; then \
	  echo "== the check passed a change list without a load move"; exit 1; fi
	@grep -q '^FAIL  check: lost bits' $(LOGS)/eco_patch_check_bad.log
	@grep '^FAIL' $(LOGS)/eco_patch_check_bad.log
	@echo "== eco_patch_check_bad failed as expected"

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

# The base layers this checkout builds must be those of release 1.3.
BASE_DIGEST     := eco/base_1_3.digest
BASE_DIGEST_BAD := tests/cases/spare_moved.awk

base_digest = python3 scripts/base_digest.py $(1)

.PHONY: base-digest base-digest-bad
base-digest: $(BASE_DEF) $(BASE_DIGEST) scripts/base_digest.py
	@mkdir -p $(CHECKS)
	@$(call base_digest,$(BASE_DEF)) > $(CHECKS)/base_digest.txt
	@cat $(CHECKS)/base_digest.txt
	@grep -h '^base layers' $(BASE_DIGEST) | cmp -s - $(CHECKS)/base_digest.txt || \
	  { echo "== the base layers differ from $(BASE_DIGEST)"; exit 1; }
	@echo "== base layers equal to release 1.3's"

# A copy with one spare a site off its place must differ.
base-digest-bad: $(BASE_DEF) $(BASE_DIGEST) scripts/base_digest.py $(BASE_DIGEST_BAD)
	@echo "== base_digest_bad"
	@mkdir -p $(CHECKS)/base_digest_bad
	@awk -f $(BASE_DIGEST_BAD) $(BASE_DEF) > $(CHECKS)/base_digest_bad/moved.def
	@if cmp -s $(BASE_DEF) $(CHECKS)/base_digest_bad/moved.def; then echo "== the spare edit matched nothing"; exit 1; fi
	@$(call base_digest,$(CHECKS)/base_digest_bad/moved.def) > $(CHECKS)/base_digest_bad/digest.txt
	@if grep -h '^base layers' $(BASE_DIGEST) | cmp -s - $(CHECKS)/base_digest_bad/digest.txt; then \
	  echo "== the digest did not see a moved cell"; exit 1; fi
	@echo "== base_digest_bad differs as expected"

# The changed layout keeps the base layers too.
.PHONY: eco-digest
eco-digest: $(ECO_DEF) $(BASE_DIGEST) scripts/base_digest.py
	@$(call base_digest,$(ECO_DEF)) > $(ECO_DIR)/reports/base_digest.txt
	@cat $(ECO_DIR)/reports/base_digest.txt
	@grep -h '^base layers' $(BASE_DIGEST) | cmp -s - $(ECO_DIR)/reports/base_digest.txt || \
	  { echo "== the changed layout's base layers differ from $(BASE_DIGEST)"; exit 1; }

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

ECO_SOURCES := $(ECO_CHANGES) $(FLOW_COMMON) flow/eco_changes.tcl flow/metal_eco.tcl

$(STAMPS)/metal_eco: $(ECO_START) $(ECO_SOURCES) FORCE
	$(call stamp,$(ECO_START) $(ECO_SOURCES),$(PNR_VERSION) $(THREADS) $(LEFS))

$(ECO_DB): $(STAMPS)/metal_eco
	@mkdir -p $(ECO_DIR)/reports
	$(call run,metal_eco,env LAYOUT_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports ECO_START=$(ECO_START) \
	  ECO_CHANGES=$(ECO_CHANGES) $(PNR) flow/metal_eco.tcl)
	@grep -E '^(edit|metal ECO|base layers)' $(LOGS)/metal_eco.log

$(ECO_DEF) $(ECO_NETLIST): $(ECO_DB)
	@test -f $@

# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(call klayout_tech,$(ECO_DIR))

$(ECO_GDS): $(ECO_DEF) $(ECO_DIR)/klayout.lyt $(STREAM_CELLS)
	$(call run,eco_stream,$(call stream,$(ECO_DEF),$(ECO_DIR)/klayout.lyt))

ECO_FILES := $(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS)

# The placement with the spares that the change takes marked
ECO_IMAGE := $(ECO_DIR)/$(TOP).cells.png

$(ECO_IMAGE): $(ECO_DEF) flow/image.tcl
	$(call picture,image_eco_cells,cells,$(ECO_DEF),$(CELL_SCALING))

# ------------------------------------------------------------------------------
# Slack of the edited paths
# ------------------------------------------------------------------------------

# Into the count registers whose inputs the change rewired, each mode and
# corner on sign-off's parasitics. A figure for the records, not a check.
ECO_SLACK_PINS   := u_cmd_ingress.*_count*/D
ECO_SLACK_REPORT ?= $(ECO_DIR)/reports/eco_slack.rpt

.PHONY: eco-slack
eco-slack: $(ECO_DEF) scripts/eco_slack.tcl $(SDC_FILES)
	@mkdir -p $(dir $(ECO_SLACK_REPORT))
	@echo "Slack into the count registers, sign-off parasitics" > $(ECO_SLACK_REPORT)
	@for corner in SS FF; do for mode in $(MODES); do \
	  test -f $(SIGNOFF_OUT)/parasitics/$$corner.spef || { echo "== $(SIGNOFF_OUT)/parasitics/$$corner.spef is missing"; exit 1; }; \
	  env ECO_SLACK_MODE=$$mode ECO_SLACK_CORNER=$$corner ECO_SLACK_LIBS="$$(echo '$(LIBS_SS)' | sed "s/_SS_/_$${corner}_/g")" \
	    ECO_SLACK_DEF=$(ECO_DEF) ECO_SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    ECO_SLACK_SDC=$(dir $(FLOW_SDC))$$mode.sdc ECO_SLACK_PINS='$(ECO_SLACK_PINS)' \
	    ECO_SLACK_REPORT=$(ECO_SLACK_REPORT) $(PNR_SIDE) scripts/eco_slack.tcl > $(LOGS)/eco_slack_$${mode}_$${corner}.log 2>&1 || \
	    { tail -n 5 $(LOGS)/eco_slack_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	@cat $(ECO_SLACK_REPORT)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

SPARE_DEF    ?= $(ECO_DEF)
SPARE_PLAN   ?= flow/spare_plan.tcl
SPARE_REPORT ?= $(ECO_DIR)/spare_report.rpt
SPARE_MOVED  := tests/cases/spare_moved.awk

# spare_report: layout, report
spare_report = env SPARE_DEF=$(1) SPARE_START=$(ECO_START_DEF) SPARE_PLAN=$(SPARE_PLAN) SPARE_REPORT=$(2) \
               $(PNR_SIDE) scripts/spare_report.tcl

.PHONY: spare-report spare-report-bad
spare-report: $(SPARE_DEF) $(SPARE_PLAN) scripts/spare_report.tcl flow/eco_changes.tcl
	@mkdir -p $(dir $(SPARE_REPORT))
	$(call run,spare_report,$(call spare_report,$(SPARE_DEF),$(SPARE_REPORT)))
	@cat $(SPARE_REPORT)

# A copy in which one spare inverter stands a site off its place and one
# spare NOR is no longer fixed must fail on both.
spare-report-bad: $(SPARE_DEF) $(SPARE_PLAN) scripts/spare_report.tcl flow/eco_changes.tcl $(SPARE_MOVED)
	@echo "== spare_report_bad"
	@mkdir -p $(ECO_DIR)/spare_bad $(LOGS)
	@awk -f $(SPARE_MOVED) $(SPARE_DEF) > $(ECO_DIR)/spare_bad/moved.def
	@if cmp -s $(SPARE_DEF) $(ECO_DIR)/spare_bad/moved.def; then echo "== the spare edit matched nothing"; exit 1; fi
	@if $(call spare_report,$(ECO_DIR)/spare_bad/moved.def,$(ECO_DIR)/spare_bad/spare_report.rpt) \
	      > $(LOGS)/spare_report_bad.log 2>&1; then \
	  echo "== the spare report passed a moved spare"; exit 1; fi
	@grep -q '^MISS  spare_[^ ]*_inv[0-9]* moved' $(ECO_DIR)/spare_bad/spare_report.rpt
	@grep -q '^MISS  spare_[^ ]*_nor[0-9]* is PLACED' $(ECO_DIR)/spare_bad/spare_report.rpt
	@grep '^MISS' $(ECO_DIR)/spare_bad/spare_report.rpt
	@echo "== spare_report_bad failed as expected"

# ------------------------------------------------------------------------------
# Changed layout
# ------------------------------------------------------------------------------

.PHONY: eco
eco: $(ECO_FILES) $(ECO_IMAGE)

.PHONY: clean-eco
clean-eco:
	rm -rf $(ECO_DIR) $(STAMPS)/metal_eco
