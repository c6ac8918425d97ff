# ==============================================================================
# eco.mk                     Metal-only ECO on the spare cells
# ==============================================================================

# A change list names the spare cells that a change takes and their new
# connections (see flow/eco_changes.tcl). None is applied to this release:
# make eco ECO_CHANGES=FILE builds the changed layout beside the base one.
ECO_DIR       ?= $(BUILD)/eco
ECO_START     ?= $(LAYOUT)/11_final.odb
ECO_START_DEF ?= $(BASE_DEF)
ECO_CHANGES   ?=

ECO_DB        := $(ECO_DIR)/12_metal_eco.odb
ECO_DEF       := $(ECO_DIR)/$(TOP).final.def
ECO_NETLIST   := $(ECO_DIR)/$(TOP).final.v
ECO_GDS       := $(ECO_DIR)/$(TOP).final.gds

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

ECO_SOURCES := $(ECO_CHANGES) $(FLOW_COMMON) flow/eco_changes.tcl flow/metal_eco.tcl

$(STAMPS)/metal_eco: $(ECO_START) $(ECO_SOURCES) FORCE
	@test -n "$(ECO_CHANGES)" || { echo "== give the change list as ECO_CHANGES"; exit 1; }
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
# Spare cells
# ------------------------------------------------------------------------------

SPARE_DEF    ?= $(BASE_DEF)
SPARE_PLAN   ?= flow/spare_plan.tcl
SPARE_REPORT ?= $(ECO_DIR)/spare_report.rpt
SPARE_MOVED  := tests/cases/spare_moved.awk
SPARE_FAR    := tests/cases/spare_counter_far.awk

# An ingress island of the slot, which the bad case leaves short of an AO22
SPARE_INGRESS_tall   := core21
SPARE_INGRESS_square := core20
SPARE_INGRESS        := $(SPARE_INGRESS_$(SLOT))

# spare_report: layout, report
spare_report = env SPARE_DEF=$(1) SPARE_START=$(ECO_START_DEF) SPARE_PLAN=$(SPARE_PLAN) SPARE_REPORT=$(2) \
               $(PNR_SIDE) scripts/spare_report.tcl

.PHONY: spare-report spare-report-bad
spare-report: $(SPARE_DEF) $(SPARE_PLAN) scripts/spare_report.tcl flow/eco_changes.tcl
	@mkdir -p $(dir $(SPARE_REPORT))
	$(call run,spare_report,$(call spare_report,$(SPARE_DEF),$(SPARE_REPORT)))
	@cat $(SPARE_REPORT)

# A copy in which one spare inverter stands a site off its place and one
# spare NOR is no longer fixed must fail on both, and so must a copy with a
# counter register 30 um from its island and an ingress island short of an
# AO22.
spare-report-bad: $(SPARE_DEF) $(SPARE_PLAN) scripts/spare_report.tcl flow/eco_changes.tcl $(SPARE_MOVED) $(SPARE_FAR)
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
	@awk -v island=$(SPARE_INGRESS) -f $(SPARE_FAR) $(SPARE_DEF) > $(ECO_DIR)/spare_bad/far.def
	@if cmp -s $(SPARE_DEF) $(ECO_DIR)/spare_bad/far.def; then echo "== the counter edit matched nothing"; exit 1; fi
	@if $(call spare_report,$(ECO_DIR)/spare_bad/far.def,$(ECO_DIR)/spare_bad/far_report.rpt) \
	      > $(LOGS)/spare_report_far.log 2>&1; then \
	  echo "== the spare report passed a counter register far from its island"; exit 1; fi
	@grep -q '^MISS  u_cmd_ingress.mismatch_count.* from its counter island count00' $(ECO_DIR)/spare_bad/far_report.rpt
	@grep -q '^MISS  ingress island $(SPARE_INGRESS) holds only 1 mux' $(ECO_DIR)/spare_bad/far_report.rpt
	@grep '^MISS' $(ECO_DIR)/spare_bad/far_report.rpt
	@echo "== spare_report_bad failed as expected"

# ------------------------------------------------------------------------------
# Changed layout
# ------------------------------------------------------------------------------

.PHONY: eco
eco: $(ECO_FILES) $(ECO_IMAGE)

.PHONY: clean-eco
clean-eco:
	rm -rf $(ECO_DIR) $(STAMPS)/metal_eco
