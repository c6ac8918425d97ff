# ==============================================================================
# eco.mk                     Metal-only ECO, its views and sign-off
# ==============================================================================

ECO_DIR       ?= $(BUILD)/eco
ECO_START     ?= $(LAYOUT)/11_final.odb
ECO_START_DEF ?= $(LAYOUT)/$(TOP).final.def
ECO_CHANGES   ?= eco/rehearsal.changes
ECO_TOML      := signoff/$(TOP)_eco.toml

ECO_DB        := $(ECO_DIR)/12_metal_eco.odb
ECO_DEF       := $(ECO_DIR)/$(TOP).final.def
ECO_NETLIST   := $(ECO_DIR)/$(TOP).final.v
ECO_GDS       := $(ECO_DIR)/$(TOP).final.gds
ECO_SPEF      := $(ECO_DIR)/parasitics/$(TOP).spef
ECO_VIEWS     := $(ECO_DIR)/views
ECO_SIGNOFF   ?= $(ECO_DIR)/signoff

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

# The start is hashed into the stamp but never made here: an ECO runs on the
# release database as it was built, so a stale stamp of the release must not
# send make back through the flow.
ECO_SOURCES := $(ECO_CHANGES) $(FLOW_COMMON) flow/eco_changes.tcl flow/metal_eco.tcl

$(STAMPS)/metal_eco: $(ECO_SOURCES) FORCE
	@test -f $(ECO_START) || { echo "== $(ECO_START) is missing: build the release layout first"; exit 1; }
	$(call stamp,$(ECO_START) $(ECO_SOURCES),$(PNR_VERSION) $(THREADS) $(LEFS))

$(ECO_DB): $(STAMPS)/metal_eco
	@mkdir -p $(ECO_DIR)/reports
	$(call run,metal_eco,env LAYOUT_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports ECO_START=$(ECO_START) \
	  ECO_CHANGES=$(ECO_CHANGES) $(PNR) flow/metal_eco.tcl)
	@grep -E '^(edit|metal ECO|base layers)' $(LOGS)/metal_eco.log

$(ECO_DEF) $(ECO_NETLIST): $(ECO_DB)
	@test -f $@

# ------------------------------------------------------------------------------
# Stream, parasitics and views
# ------------------------------------------------------------------------------

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(call klayout_tech,$(ECO_DIR))

$(ECO_GDS): $(ECO_DEF) $(ECO_DIR)/klayout.lyt $(STREAM_CELLS)
	$(call run,eco_stream,$(call stream,$(ECO_DEF),$(ECO_DIR)/klayout.lyt))

$(ECO_SPEF): $(ECO_DEF) scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	$(call run,eco_extract,env EXTRACT_DEF=$(ECO_DEF) EXTRACT_SPEF=$@ $(PNR_SIDE) scripts/extract_parasitics.tcl)

# Timing models one corner to a session, as for the release. The slow
# corner's session writes the abstract that sign-off compares with the
# released one.
define eco_view
$(ECO_VIEWS)/$(TOP)_$(1).lib: $(ECO_DEF) $(ECO_SPEF) $(MODEL_SDC_DIR)/func.sdc scripts/write_views.tcl
	@mkdir -p $(ECO_VIEWS)
	$$(call run,eco_view_$(1),env VIEW_CORNER=$(1) VIEW_LIBS="$$(call corner_libs,$(1))" VIEW_DEF=$(ECO_DEF) \
	  VIEW_SPEF=$(ECO_SPEF) VIEW_SDC=$(MODEL_SDC_DIR)/func.sdc VIEW_LIBERTY=$$@ \
	  VIEW_LEF=$(if $(filter SS,$(1)),$(ECO_VIEWS)/$(TOP).lef) $(PNR_SIDE) scripts/write_views.tcl)
	@test -s $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_view,$(corner))))

$(ECO_VIEWS)/$(TOP).lef: $(ECO_VIEWS)/$(TOP)_SS.lib
	@test -s $@

ECO_FILES := $(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS) $(ECO_SPEF) $(ECO_VIEWS)/$(TOP).lef \
             $(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).lib)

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
# Rehearsal and sign-off
# ------------------------------------------------------------------------------

.PHONY: eco eco-rehearsal eco-signoff
eco: $(ECO_FILES)

eco-rehearsal: $(ECO_FILES)
	@$(SIGNOFF_MAKE) spare-report
	@$(SIGNOFF_MAKE) spare-report-bad

# The frozen check compares the ECO with the database that it started from.
ECO_SIGNOFF_ONLY ?=

eco-signoff: $(ECO_FILES)
	@mkdir -p $(LOGS)
	@echo "== eco signoff run"
	@signoff run $(ECO_TOML) -D start=$(ECO_START_DEF) -D eco=$(ECO_DIR) \
	  $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) --out $(ECO_SIGNOFF) > $(LOGS)/eco_signoff.log 2>&1; \
	  status=$$?; tail -n 40 $(LOGS)/eco_signoff.log; exit $$status

.PHONY: clean-eco
clean-eco:
	rm -rf $(ECO_DIR) $(STAMPS)/metal_eco
