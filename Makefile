# ==============================================================================
# Makefile                   LUGGER-WDP build and layout flow
# ==============================================================================

TOP          := lugger_wdp
THREADS      ?= 8
THREADS_SIDE ?= 4

# Slot of the layout: tall (1.6:1) or square (1:1), each in a folder of its own.
# The tall slot's sign-off configurations and views are named lugger_wdp,
# the square's lugger_wdp_square.
SLOT         ?= tall
SLOTS        := tall square
BUILD        ?= build$(if $(filter-out tall,$(SLOT)),/$(SLOT))
SLOT_NAME    := $(TOP)$(if $(filter-out tall,$(SLOT)),_$(SLOT))
SYNTH_DIR    := $(BUILD)/synth
LAYOUT       := $(BUILD)/layout
REPORTS      := $(BUILD)/reports
LOGS         := $(BUILD)/logs
STAMPS       := $(BUILD)/stamps

include tools/tools.mk

.DELETE_ON_ERROR:
.SUFFIXES:
SHELL        := /bin/bash

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VTS          := LVT RVT SLVT
MACROS       := fakeram7_64x256 fakeram7_64x28

# Slow corner, macros last
LIBS_SS      := $(foreach vt,$(VTS), \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Fast corner, the same files at FF. The macros have one view for both.
LIBS_FF      := $(subst _SS_,_FF_,$(LIBS_SS))

LEFS         := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

RTL          ?= $(sort $(wildcard rtl/*.sv))

# Each slot's layout is built at its fastest grade and signed off at every
# grade of the slot: the tall slot at 833.3 ps core_clk and 750 ps dfi_clk
# (10,667 MT/s), the square slot at 833.3 and 937.5 ps (1,200 MHz). The
# flow's stages always run at the FLOW_ periods; CORE_PERIOD_PS and
# DFI_PERIOD_PS are the periods under which reports and checks read the
# constraints, and a check of another grade sets them without touching the
# layout.
FLOW_GRADE_tall       := 10667
FLOW_GRADE_square     := 1200
FLOW_GRADE            := $(FLOW_GRADE_$(SLOT))
FLOW_PERIOD_PS        := 833.3
FLOW_DFI_PERIOD_tall  := 750.0
FLOW_DFI_PERIOD_square := 937.5
FLOW_DFI_PERIOD_PS    := $(FLOW_DFI_PERIOD_$(SLOT))
CORE_PERIOD_PS ?= $(FLOW_PERIOD_PS)
DFI_PERIOD_PS  ?= $(FLOW_DFI_PERIOD_PS)
FLOW_PERIODS   := CORE_PERIOD_PS=$(FLOW_PERIOD_PS) DFI_PERIOD_PS=$(FLOW_DFI_PERIOD_PS)
FLOW_SDC     ?= constraints/func.sdc
REPORT_MODES ?= func shift capture
SDC_HELPER   := /opt/signoff
SIGNOFF_TOML := signoff/$(SLOT_NAME)_$(FLOW_GRADE).toml

NETLIST      := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF   := $(LAYOUT)/$(TOP).placed.def
STITCHED_DEF := $(LAYOUT)/5_scan_stitch.def
FLOOR_DEF    := $(LAYOUT)/3_power_grid.def
CHAIN_FILE   := $(LAYOUT)/scan_chains.txt
ORDER_FILE   := $(LAYOUT)/scan_order.txt

# Mode files source the shared constraint files beside them.
SDC_FILES    := $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))
FLOW_COMMON  := flow/setup.tcl flow/settings.tcl flow/slots/$(SLOT).tcl flow/pin_plan.tcl flow/dfi_side.tcl flow/eco_edits.tcl flow/spare_islands.tcl $(SDC_FILES) flow/shift_repair.sdc
BASE_DEF     := $(LAYOUT)/$(TOP).final.def
BASE_GDS     := $(LAYOUT)/$(TOP).final.gds
FINAL_MODES  := func shift capture

export TOP SLOT THREADS PLATFORM_DIR FLOW_SDC CORE_PERIOD_PS DFI_PERIOD_PS
export LIB_FILES     := $(strip $(LIBS_SS))
export LIB_FILES_SS  := $(strip $(LIBS_SS))
export LIB_FILES_FF  := $(strip $(LIBS_FF))
export LEF_FILES     := $(strip $(LEFS))
export LAYOUT_DIR    := $(LAYOUT)
export REPORT_DIR    := $(REPORTS)
export SYNTH_NETLIST := $(NETLIST)

# ------------------------------------------------------------------------------
# Stamps and stage runner
# ------------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage is redone on a change of content, never of date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== $(@F): inputs changed"; fi
endef

# Runs one step into its own log and keeps its wall time.
define run
	@mkdir -p $(LOGS) $(LAYOUT) $(REPORTS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	  if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	    tail -n 30 $(LOGS)/$(1).log; echo "== $(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	  fi; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_INPUTS := $(RTL) $(SDC_FILES) tools/synth.tcl

$(STAMPS)/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(THREADS) $(FLOW_PERIOD_PS) $(FLOW_DFI_PERIOD_PS) $(LIBS_SS) $(LEFS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE))

$(NETLIST): $(STAMPS)/synth
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@mkdir -p $(SYNTH_DIR)
	$(call run,synth,env $(FLOW_PERIODS) SYNTH_SOURCES="$(RTL)" SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	  SYNTH_SDC="$(FLOW_SDC)" SDC_HELPER_DIR="$(SDC_HELPER)" \
	  SYNTH_STAGES="$(SYNTH_DIR)/stages" SYNTH_HINTS="$(SYNTH_DIR)/hints" \
	  SYNTH_COUNTS="$(REPORTS)/synth_cells.txt" $(SYNTH))
	@cat $(REPORTS)/synth_cells.txt

.PHONY: synth
synth: $(NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# stage: name, script, input, output
define stage
$(STAMPS)/$(1): $(3) $(FLOW_COMMON) flow/$(2) FORCE
	$$(call stamp,$(3) $(FLOW_COMMON) flow/$(2),$(PNR_VERSION) $(THREADS) $(FLOW_PERIOD_PS) $(FLOW_DFI_PERIOD_PS) $(LIBS_SS) $(LIBS_FF) $(LEFS))

$(4): $(STAMPS)/$(1)
	$$(call run,$(1),env $(FLOW_PERIODS) $(PNR) flow/$(2))
endef

$(eval $(call stage,1_floorplan,floorplan.tcl,$(NETLIST),$(LAYOUT)/1_floorplan.odb))
$(eval $(call stage,2_scan_swap,scan_swap.tcl,$(LAYOUT)/1_floorplan.odb,$(LAYOUT)/2_scan_swap.odb))
$(eval $(call stage,3_power_grid,power_grid.tcl,$(LAYOUT)/2_scan_swap.odb,$(LAYOUT)/3_power_grid.odb))
$(eval $(call stage,3_spare_cells,spare_cells.tcl,$(LAYOUT)/3_power_grid.odb,$(LAYOUT)/3_spare_cells.odb))
$(eval $(call stage,4_global_place,global_place.tcl,$(LAYOUT)/3_spare_cells.odb,$(LAYOUT)/4_global_place.odb))
$(eval $(call stage,5_scan_stitch,scan_stitch.tcl,$(LAYOUT)/4_global_place.odb,$(LAYOUT)/5_scan_stitch.odb))
$(eval $(call stage,6_detail_place,detail_place.tcl,$(LAYOUT)/5_scan_stitch.odb,$(LAYOUT)/6_detail_place.odb))

$(eval $(call stage,7_clock_tree,clock_tree.tcl,$(LAYOUT)/6_detail_place.odb,$(LAYOUT)/7_clock_tree.odb))
$(eval $(call stage,7_scan_order,scan_order.tcl,$(LAYOUT)/7_clock_tree.odb,$(LAYOUT)/7_scan_order.odb))
$(eval $(call stage,8_timing_repair,timing_repair.tcl,$(LAYOUT)/7_scan_order.odb,$(LAYOUT)/8_timing_repair.odb))
$(eval $(call stage,8_power_recovery,power_recovery.tcl,$(LAYOUT)/8_timing_repair.odb,$(LAYOUT)/8_power_recovery.odb))
$(eval $(call stage,9_global_route,global_route.tcl,$(LAYOUT)/8_power_recovery.odb,$(LAYOUT)/9_global_route.odb))
$(eval $(call stage,10_detail_route,detail_route.tcl,$(LAYOUT)/9_global_route.odb,$(LAYOUT)/10_detail_route.odb))
$(eval $(call stage,10_eco,eco.tcl,$(LAYOUT)/10_detail_route.spef,$(LAYOUT)/10_eco.odb))
$(eval $(call stage,10_hold_trim,hold_trim.tcl,$(LAYOUT)/10_eco.spef,$(LAYOUT)/10_hold_trim.odb))
$(eval $(call stage,11_final,final.tcl,$(LAYOUT)/10_hold_trim.odb,$(LAYOUT)/11_final.odb))

# The repair on the routed wires reads their extracted parasitics.
$(LAYOUT)/10_detail_route.spef: $(LAYOUT)/10_detail_route.def scripts/extract_parasitics.tcl
	$(call run,extract_routed,env EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(PNR_SIDE) scripts/extract_parasitics.tcl)

# So does the removal of the hold cells that this repair left spare.
$(LAYOUT)/10_eco.spef: $(LAYOUT)/10_eco.def scripts/extract_parasitics.tcl
	$(call run,extract_eco,env EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(PNR_SIDE) scripts/extract_parasitics.tcl)

# Files that a stage writes beside its database. Each has a recipe, because
# make keeps the old date of a file whose rule has none, and the files made
# from it would then not be remade in the same run.
$(FLOOR_DEF): $(LAYOUT)/3_power_grid.odb
	@test -f $@
$(STITCHED_DEF) $(CHAIN_FILE): $(LAYOUT)/5_scan_stitch.odb
	@test -f $@
$(ORDER_FILE): $(LAYOUT)/7_scan_order.odb
	@test -f $@
$(PLACED_DEF): $(LAYOUT)/6_detail_place.odb
	@test -f $@
$(LAYOUT)/10_detail_route.def: $(LAYOUT)/10_detail_route.odb
	@test -f $@
$(LAYOUT)/10_eco.def: $(LAYOUT)/10_eco.odb
	@test -f $@
$(LAYOUT)/9_global_route.def: $(LAYOUT)/9_global_route.odb
	@test -f $@
$(BASE_DEF) $(LAYOUT)/$(TOP).final.v: $(LAYOUT)/11_final.odb
	@test -f $@

# ------------------------------------------------------------------------------
# Placed reports and picture
# ------------------------------------------------------------------------------

# Each mode is timed in a session of its own.
define mode_report
$(STAMPS)/report_$(1): $(LAYOUT)/6_detail_place.odb $(FLOW_COMMON) flow/report_place.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION) $(FLOW_PERIOD_PS) $(FLOW_DFI_PERIOD_PS))

$(REPORTS)/place_$(1).rpt: $(STAMPS)/report_$(1)
	$$(call run,report_$(1),env $(FLOW_PERIODS) MODE=$(1) MODE_SDC=$(dir $(FLOW_SDC))$(1).sdc $(PNR_SIDE) flow/report_place.tcl)
endef
$(foreach mode,$(REPORT_MODES),$(eval $(call mode_report,$(mode))))

# The GUI draws a picture at full scale, which is then stored as a palette
# PNG. The cell views are scaled to 600 pixels wide, twice the README's width.
# picture: log name, view, DEF, scaling, further settings
define picture
	@rm -f $@.full.png.draw
	$(call run,$(1),env IMAGE_VIEW=$(2) IMAGE_DEF=$(3) IMAGE_FILE=$@.full.png $(5) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -threads $(THREADS_SIDE) -exit flow/image.tcl)
	@draws=(); if [ -f $@.full.png.draw ]; then \
	  while read -r line; do draws+=(-draw "$$line"); done < $@.full.png.draw; fi; \
	  magick $@.full.png "$${draws[@]}" $(4) +dither -colors 64 -strip PNG8:$@
	@rm -f $@.full.png $@.full.png.draw
endef

CELL_SCALING := -resize 600x

$(LAYOUT)/$(TOP).placed.png: $(PLACED_DEF) flow/image.tcl
	$(call picture,image_placed,cells,$(PLACED_DEF),$(CELL_SCALING))

# Cell density of each region of the floorplan, by default at placement
DENSITY_DEF ?= $(PLACED_DEF)

.PHONY: region-density
region-density: $(DENSITY_DEF) scripts/region_density.tcl $(FLOW_COMMON)
	$(call run,region_density,env DENSITY_DEF=$(DENSITY_DEF) DENSITY_REPORT=$(REPORTS)/region_density.rpt \
	  $(PNR_SIDE) scripts/region_density.tcl)
	@cat $(REPORTS)/region_density.rpt

.PHONY: floorplan global-place place place-reports
floorplan: $(LAYOUT)/3_power_grid.odb
global-place: $(LAYOUT)/5_scan_stitch.odb
place-reports: $(foreach mode,$(REPORT_MODES),$(REPORTS)/place_$(mode).rpt)
place: $(LAYOUT)/6_detail_place.odb place-reports $(LAYOUT)/$(TOP).placed.png
	@for mode in $(REPORT_MODES); do sed -n '1,25p' $(REPORTS)/place_$$mode.rpt; done

# Failing setup endpoints of a stage by path class, every mode at the slow
# corner. A figure for the records, not a check.
CLASSES_STAGE  ?= 7_scan_order
CLASSES_MARGIN ?= 0

.PHONY: timing-classes
timing-classes: $(LAYOUT)/$(CLASSES_STAGE).odb scripts/timing_classes.tcl $(FLOW_COMMON)
	$(call run,classes_$(CLASSES_STAGE),env CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_MODES="$(FINAL_MODES)" \
	  CLASSES_MARGIN_PS=$(CLASSES_MARGIN) CLASSES_REPORT=$(REPORTS)/classes_$(CLASSES_STAGE).rpt \
	  $(PNR_SIDE) scripts/timing_classes.tcl)

# ------------------------------------------------------------------------------
# Stream, routed reports and pictures
# ------------------------------------------------------------------------------

# The GDS is the DEF merged with the kit's cell layouts, kept as instances.
# The kit ships no layout for the SRAM macros, so they stay empty cells.
STREAM_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_EMPTY := fakeram7_.*

# The technology file finds the LEFs from the folder of the DEF that it
# streams, so each layout folder gets its own.
# klayout_tech: layout folder
klayout_tech = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
               --output $@ --lef-files $(LEFS) --reference-dir $(1)

# stream: DEF, technology file
stream = env GDS_ALLOW_EMPTY='$(STREAM_EMPTY)' klayout -zz -rd design_name=$(TOP) \
         -rd in_def=$(1) -rd in_files="$(STREAM_CELLS)" -rd seal_file="" -rd layer_map="" \
         -rd out_file=$@ -rd tech_file=$(2) -r $(FLOW_HOME)/util/def2stream.py

$(LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(call klayout_tech,$(LAYOUT))

$(BASE_GDS): $(BASE_DEF) $(LAYOUT)/klayout.lyt $(STREAM_CELLS)
	$(call run,stream,$(call stream,$(BASE_DEF),$(LAYOUT)/klayout.lyt))

# The shift mode is reported through the repair view, under which the timer
# reaches the flops behind the clock gates.
define final_report
$(STAMPS)/final_$(1): $(LAYOUT)/11_final.odb $(FLOW_COMMON) flow/report_final.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION) $(FLOW_PERIOD_PS) $(FLOW_DFI_PERIOD_PS))

$(REPORTS)/final_$(1).rpt: $(STAMPS)/final_$(1)
	$$(call run,final_$(1),env $(FLOW_PERIODS) MODE=$(1) MODE_SDC=$(2) $(PNR) flow/report_final.tcl)
endef
$(eval $(call final_report,func,constraints/func.sdc))
$(eval $(call final_report,shift,flow/shift_repair.sdc))
$(eval $(call final_report,capture,constraints/capture.sdc))

# Cell view for the README, routed view and global route congestion
IMAGES         := $(LAYOUT)/$(TOP).cells.png $(LAYOUT)/$(TOP).routed.png $(LAYOUT)/$(TOP).congestion.png
CONGESTION_MAP := $(LAYOUT)/9_global_route.congestion

$(LAYOUT)/$(TOP).cells.png: $(BASE_DEF) flow/image.tcl
	$(call picture,image_cells,cells,$(BASE_DEF),$(CELL_SCALING))

$(LAYOUT)/$(TOP).routed.png: $(BASE_DEF) flow/image.tcl
	$(call picture,image_routed,routed,$(BASE_DEF))

$(CONGESTION_MAP): $(LAYOUT)/9_global_route.odb flow/congestion.tcl
	$(call run,congestion,env CONGESTION_DB=$< CONGESTION_FILE=$@ $(PNR_SIDE) flow/congestion.tcl)

$(LAYOUT)/$(TOP).congestion.png: $(LAYOUT)/9_global_route.def $(CONGESTION_MAP) flow/image.tcl
	$(call picture,image_congestion,congestion,$<,,IMAGE_CONGESTION=$(CONGESTION_MAP))

.PHONY: cts route final final-reports images
cts: $(LAYOUT)/8_power_recovery.odb
route: $(LAYOUT)/10_detail_route.odb
final-reports: $(foreach mode,$(FINAL_MODES),$(REPORTS)/final_$(mode).rpt)
images: $(IMAGES)
final: $(LAYOUT)/11_final.odb $(BASE_DEF) $(BASE_GDS) final-reports $(IMAGES)
	@for mode in $(FINAL_MODES); do sed -n '1,12p' $(REPORTS)/final_$$mode.rpt; done

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

CHECK_DEF      ?= $(PLACED_DEF)
CHECK_SETTINGS ?= flow/settings.tcl

check_floorplan = env CHECK_DEF=$(1) CHECK_SETTINGS=$(2) CHECK_FLOORPLAN_DEF=$(FLOOR_DEF) \
                  CHECK_SDC=$(FLOW_SDC) $(PNR_SIDE) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(CHECK_DEF) $(FLOOR_DEF)
	$(call run,check_floorplan,$(call check_floorplan,$(CHECK_DEF),$(CHECK_SETTINGS)))
	@grep -E '^(ok|MISS|floorplan check)' $(LOGS)/check_floorplan.log

# Each slot has a settings file that breaks one of its targets, with the
# miss that it must give: the tall slot's moves the dfi1 pins to the north
# half, the square's turns SC1's west macro away from its channel. In both
# slots a layout with one pin a track off its planned position must fail, and
# so must one whose row piece ROW_1_2 has lost its taps.
BAD_SETTINGS_tall   := tests/cases/pins_dfi1_north.tcl
BAD_MISS_tall       := settings: dfi1_cs planned on right north, target right south
BAD_SETTINGS_square := tests/cases/sram_1_0_unmirrored.tcl
BAD_MISS_square     := settings: u_ingress.u_sram_1_0\* not planned as MY
BAD_SETTINGS        := $(BAD_SETTINGS_$(SLOT))
PIN_OFF_PLAN        := tests/cases/pin_off_plan.awk
ROW_UNTAPPED        := tests/cases/row_piece_untapped.awk

check-floorplan-bad: $(CHECK_DEF) $(FLOOR_DEF) $(BAD_SETTINGS) $(PIN_OFF_PLAN) $(ROW_UNTAPPED)
	@echo "== check_floorplan_bad"
	@test -n "$(BAD_SETTINGS)" || { echo "== no bad settings for the slot $(SLOT)"; exit 1; }
	@if $(call check_floorplan,$(CHECK_DEF),$(BAD_SETTINGS)) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "== the check passed the settings of $(BAD_SETTINGS)"; exit 1; fi
	@grep -q '^MISS  $(BAD_MISS_$(SLOT))' $(LOGS)/check_floorplan_bad.log
	@grep -m 3 '^MISS' $(LOGS)/check_floorplan_bad.log
	@awk -f $(PIN_OFF_PLAN) $(CHECK_DEF) > $(LOGS)/pin_off_plan.def
	@if cmp -s $(CHECK_DEF) $(LOGS)/pin_off_plan.def; then echo "== the pin edit matched nothing"; exit 1; fi
	@if $(call check_floorplan,$(LOGS)/pin_off_plan.def,$(CHECK_SETTINGS)) > $(LOGS)/check_pin_off_plan.log 2>&1; then \
	  echo "== the check passed a pin off its plan"; exit 1; fi
	@grep -q '^MISS  port dfi0_wrdata\[12\] at' $(LOGS)/check_pin_off_plan.log
	@grep '^MISS' $(LOGS)/check_pin_off_plan.log
	@awk -f $(ROW_UNTAPPED) $(CHECK_DEF) > $(LOGS)/row_untapped.def
	@if cmp -s $(CHECK_DEF) $(LOGS)/row_untapped.def; then echo "== the tap edit matched nothing"; exit 1; fi
	@if $(call check_floorplan,$(LOGS)/row_untapped.def,$(CHECK_SETTINGS)) > $(LOGS)/check_row_untapped.log 2>&1; then \
	  echo "== the check passed a row piece without taps"; exit 1; fi
	@grep -q '^MISS  row piece ROW_1_2,' $(LOGS)/check_row_untapped.log
	@grep '^MISS' $(LOGS)/check_row_untapped.log
	@echo "== check_floorplan_bad failed as expected"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_DIR := $(call EQUIV_REAL_DIR,$(BUILD))/equiv

define equiv_job
$(STAMPS)/equiv_$(1): $(2) $(RTL) $(EQUIV_JOB) FORCE
	$$(call stamp,$(2) $(RTL) $(EQUIV_JOB),$(EQUIV_VERSION) $(SYNTH_VERSION) $(3))

$(EQUIV_DIR)/$(1)/passed: $(STAMPS)/equiv_$(1)
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	$$(call run,equiv_$(1)_reference,$(call SYNTH_REF,$(LIBS_SS),$(3),$(EQUIV_DIR)/$(1)/in/reference.v,$(RTL)))
	@cp $(2) $(EQUIV_DIR)/$(1)/in/netlist.v
	@rm -rf $(EQUIV_DIR)/$(1)/in/hints && cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/$(1)/in/hints
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(LIBS_SS)))|' \
	  -e 's|@CONSTANTS@|$(4)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(EQUIV_DIR)/$(1)/in/job.yaml
	$$(call run,equiv_$(1),env -C $(EQUIV_DIR)/$(1) $(EQUIV) in/job.yaml)
	@touch $$@
endef

space := $(subst ,, )
comma := ,

$(eval $(call equiv_job,synth,$(NETLIST),,{}))
$(eval $(call equiv_job,stitched,$(LAYOUT)/5_scan_stitch.v,scan_out,{scan_en: 0}))

$(LAYOUT)/5_scan_stitch.v: $(LAYOUT)/5_scan_stitch.odb

.PHONY: equiv equiv-stitched
equiv: $(EQUIV_DIR)/synth/passed
equiv-stitched: $(EQUIV_DIR)/stitched/passed

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

EARLY_DEF ?= $(PLACED_DEF)

.PHONY: early
early: $(EARLY_DEF)
	@test -f $(SIGNOFF_TOML) || { echo "== $(SIGNOFF_TOML) is missing, the early sign-off cannot run"; exit 1; }
	$(call run,early,signoff run $(SIGNOFF_TOML) --early $(EARLY_DEF) --out $(BUILD)/signoff-early)
	@tail -n 5 $(LOGS)/early.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The flow through global placement and stitching, with its own checks, the
# floorplan check on the stitched layout and equivalence of that netlist.
.PHONY: ci-flow
ci-flow: global-place
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(STITCHED_DEF)
	@$(MAKE) --no-print-directory check-floorplan-bad CHECK_DEF=$(STITCHED_DEF)
	@$(MAKE) --no-print-directory equiv-stitched

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

# Function sign-off on the sources, the bench's failing copy, the clock
# controller bench and its power-up proofs, and for each slot the flow
# through global placement with its checks and the early sign-off of the
# stitched layout. Each step stops the target when it fails.
CI_CHECKS := function bench-bad bench-periods bench-periods-bad clock-controller clock-controller-bad \
             gray-pointer gray-pointer-bad fifo-split fifo-split-bad \
             clock-controller-proof clock-controller-proof-bad \
             $(foreach slot,$(SLOTS),flow@$(slot) early@$(slot))

.PHONY: ci ci-function ci-bench-bad ci-bench-periods ci-clock-controller ci-gray-pointer ci-fifo-split ci-early
ci: ci-function ci-bench-bad ci-bench-periods ci-clock-controller ci-gray-pointer ci-fifo-split \
    clock-controller-proof clock-controller-proof-bad
	@for slot in $(SLOTS); do \
	   $(MAKE) --no-print-directory SLOT=$$slot ci-flow ci-early || exit 1; \
	 done
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

ci-early: $(STITCHED_DEF)
	@$(MAKE) --no-print-directory early EARLY_DEF=$(STITCHED_DEF)

# The bench runs at both grades; coverage and mutants at the 1,000 MHz grade.
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function
	signoff run signoff/$(TOP)_1200.toml --only lock,design,bench --out $(BUILD)/signoff-function-1200
	signoff run signoff/$(TOP)_10667.toml --only lock,design,bench --out $(BUILD)/signoff-function-10667

# A copy of the bench whose full-buffer read comes one core cycle late must
# fail test=conflicts at both grades, each run on that case alone.
BENCH_LATE_READ := tests/cases/bench_conflicts_read_late.sed

ci-bench-bad:
	@mkdir -p $(BUILD)
	@scripts/bench_case.sh $(BENCH_LATE_READ) $(BUILD)/bench-bad "+test=conflicts +seed=6" 1.0 0.8333 \
	   > $(BUILD)/bench-bad.log 2>&1; \
	 status=$$?; \
	 cat $(BUILD)/bench-bad.log; \
	 if [ $$status -eq 0 ]; then echo "== the bench with a late full-buffer read passed test=conflicts"; exit 1; fi; \
	 if [ $$status -ne 1 ]; then echo "== the bench with a late full-buffer read did not run"; exit 1; fi
	@test "$$(grep -c '^FAIL ' $(BUILD)/bench-bad.log)" -eq 2
	@test "$$(grep -c 'FIGURE full_buffer_reads 0$$' $(BUILD)/bench-bad.log)" -eq 2
	@test "$$(grep -c 'no read met a full write buffer' $(BUILD)/bench-bad.log)" -eq 2
	@echo "== the bench with a late full-buffer read failed test=conflicts at both grades, as it must"

# Every run of the bench at each pair of clock periods, so that no event of
# the bench hangs on one period. CI runs the ends of the dfi_clk range.
BENCH_CORE_PERIODS := 0.8333 1.0
BENCH_DFI_PERIODS  := 0.75 0.8 0.9375 1.25
BENCH_LATE_PAIR    := tests/cases/clock_controller_late_settle.sv
BENCH_SLOW_WRLAT   := tests/cases/sequencer_slow_at_wrlat_4.sed

# The Gray pointer check runs the same runs at each pair.
.PHONY: bench-periods bench-periods-bad
bench-periods:
	@mkdir -p $(BUILD)
	@scripts/bench_periods.sh $(BUILD)/bench-periods "$(BENCH_CORE_PERIODS)" "$(BENCH_DFI_PERIODS)" \
	  > $(BUILD)/bench-periods.log 2>&1; \
	 status=$$?; grep -v '^ok ' $(BUILD)/bench-periods.log; exit $$status
	@for core in $(BENCH_CORE_PERIODS); do \
	   for dfi in $(BENCH_DFI_PERIODS); do \
	     BUILD_DIR=$(BUILD)/gray-periods/$$core-$$dfi scripts/check_gray_pointers.sh \
	       --plusargs "+period_ns=$$core +dfi_period_ns=$$dfi" > $(BUILD)/gray-periods-$$core-$$dfi.log 2>&1; \
	     status=$$?; grep -v '^ok ' $(BUILD)/gray-periods-$$core-$$dfi.log; \
	     [ $$status -eq 0 ] || exit 1; \
	   done; \
	 done

ci-bench-periods:
	@$(MAKE) --no-print-directory bench-periods BENCH_DFI_PERIODS="0.75 1.25"
	@$(MAKE) --no-print-directory bench-periods-bad

# A controller that passes its capture pair one edge late must fail
# test=test_mode at 0.75 and 0.9375 ns, and a sequencer one cycle slower at
# tphy_wrlat 4 must fail test=wrlat at 0.75 ns.
bench-periods-bad:
	@scripts/bench_periods.sh --replace rtl/wdp_clock_controller.sv $(BENCH_LATE_PAIR) --test test_mode \
	   $(BUILD)/bench-late-pair "1.0" "0.75 0.9375" > $(BUILD)/bench-late-pair.log 2>&1; \
	 status=$$?; grep -v '^ok ' $(BUILD)/bench-late-pair.log; \
	 if [ $$status -ne 1 ]; then echo "== the late capture pair did not fail test=test_mode"; exit 1; fi
	@test "$$(grep -c 'capture with test_occ_dfi: 2 dfi cycles at dfi edges 5 to 6' $(BUILD)/bench-late-pair.log)" -eq 2
	@echo "== the controller with a late capture pair failed test=test_mode at both periods, as it must"
	@scripts/bench_periods.sh --edit rtl/wdp_write_sequencer.sv $(BENCH_SLOW_WRLAT) --test wrlat \
	   $(BUILD)/bench-slow-wrlat "1.0" "0.75" > $(BUILD)/bench-slow-wrlat.log 2>&1; \
	 status=$$?; grep -v '^ok ' $(BUILD)/bench-slow-wrlat.log; \
	 if [ $$status -ne 1 ]; then echo "== the slow sequencer did not fail test=wrlat"; exit 1; fi
	@grep -q 'tphy_wrlat 4, normal mode: dfi0 sent 0.7500 bursts every three DFI cycles' $(BUILD)/bench-slow-wrlat.log
	@echo "== the sequencer one cycle slower at tphy_wrlat 4 failed test=wrlat, as it must"

# Every broken copy must fail, or the bench has lost its teeth.
CONTROLLER_CASES := $(sort $(wildcard tests/cases/clock_controller_*.sv))

ci-clock-controller:
	BUILD_DIR=$(BUILD) scripts/check_clock_controller.sh
	@for case in $(CONTROLLER_CASES); do \
	   name=$$(basename $$case .sv); \
	   if BUILD_DIR=$(BUILD)/$$name scripts/check_clock_controller.sh --case $$case > $(BUILD)/$$name.log 2>&1; then \
	     echo "== the broken clock controller $$name passed its bench"; exit 1; \
	   fi; \
	   echo "== the broken clock controller $$name failed its bench, as it must"; \
	 done

# The same bench on the controllers' cells cut from the final netlist
CONTROLLER_NETLIST ?= $(FINAL_NETLIST)
CONTROLLER_AND     := tests/cases/clock_controller_netlist_and.sed
CONTROLLER_BAD     := $(BUILD)/clock-controller-netlist-bad

.PHONY: clock-controller-netlist clock-controller-netlist-bad
clock-controller-netlist: $(CONTROLLER_NETLIST)
	BUILD_DIR=$(BUILD) scripts/check_clock_controller.sh --netlist $(CONTROLLER_NETLIST)

# A copy whose dfi controller joins its legs in an AND gate must fail on the
# dfi controller alone.
clock-controller-netlist-bad: $(CONTROLLER_NETLIST) $(CONTROLLER_AND)
	@echo "== clock_controller_netlist_bad"
	@mkdir -p $(CONTROLLER_BAD)
	@sed -f $(CONTROLLER_AND) $(CONTROLLER_NETLIST) > $(CONTROLLER_BAD)/netlist.v
	@if cmp -s $(CONTROLLER_NETLIST) $(CONTROLLER_BAD)/netlist.v; then \
	  echo "== the AND edit matched nothing"; exit 1; fi
	@if BUILD_DIR=$(CONTROLLER_BAD) scripts/check_clock_controller.sh --netlist $(CONTROLLER_BAD)/netlist.v \
	      > $(CONTROLLER_BAD)/check.log 2>&1; then \
	  echo "== the controller check passed an AND of the two legs"; exit 1; fi
	@grep -q '^FAIL  dfi,' $(CONTROLLER_BAD)/check.log
	@if grep -q '^FAIL  core,' $(CONTROLLER_BAD)/check.log; then \
	  echo "== the core controller failed on a dfi edit"; exit 1; fi
	@grep -c '^FAIL  dfi,' $(CONTROLLER_BAD)/check.log | sed 's/$$/ dfi runs failed/'
	@echo "== clock_controller_netlist_bad failed as expected"

# Every bench run again with the Gray pointer assertion bound to both FIFOs,
# and a FIFO copy whose pointers wrap with a three-bit step, which must trip it.
GRAY_CASE := tests/cases/cdc_fifo_gray_from_zero.sed

ci-gray-pointer:
	BUILD_DIR=$(BUILD) scripts/check_gray_pointers.sh
	@if BUILD_DIR=$(BUILD)/gray-pointer-bad scripts/check_gray_pointers.sh --case $(GRAY_CASE) \
	      > $(BUILD)/gray-pointer-bad.log 2>&1; then \
	   echo "== the FIFO with a three-bit pointer step passed the assertion"; exit 1; fi
	@grep -q 'synchronized pointer stepped from 1110 to 0000' $(BUILD)/gray-pointer-bad.log
	@grep -m 2 'synchronized pointer stepped' $(BUILD)/gray-pointer-bad.log
	@echo "== the FIFO with a three-bit pointer step failed the assertion, as it must"

# The crossing FIFO under a core reset that reaches part of its write side
# before a write edge and the rest after it, at depths 6, 5 and 4. Release
# 3.0's FIFO, whose write side takes the reset, must fail it.
FIFO_SPLIT_CASE := tests/cases/cdc_fifo_write_reset.sv

ci-fifo-split:
	BUILD_DIR=$(BUILD) scripts/fifo_split.sh
	@mkdir -p $(BUILD)
	@if BUILD_DIR=$(BUILD)/fifo-split-bad scripts/fifo_split.sh $(FIFO_SPLIT_CASE) \
	      > $(BUILD)/fifo-split-bad.log 2>&1; then \
	   echo "== the FIFO whose write side takes the reset passed the split write"; exit 1; fi
	@grep -q 'word 9 comes out as a stale copy of word 3' $(BUILD)/fifo-split-bad.log
	@grep -m 3 '^      FAIL' $(BUILD)/fifo-split-bad.log
	@echo "== the FIFO whose write side takes the reset failed the split write, as it must"

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT) $(REPORTS) $(LOGS) $(STAMPS) $(EQUIV_DIR) $(BUILD)/signoff-early

# ------------------------------------------------------------------------------
# Metal-only change on the base layers
# ------------------------------------------------------------------------------

# Ahead of the sign-off rules, whose targets name the changed layout's files
-include eco.mk

# ------------------------------------------------------------------------------
# Hand-off views and own measurements
# ------------------------------------------------------------------------------

-include signoff.mk

# ------------------------------------------------------------------------------
# Status counter saturation
# ------------------------------------------------------------------------------

-include counters.mk

# ------------------------------------------------------------------------------
# Clock controller power-up proofs
# ------------------------------------------------------------------------------

include proof.mk
