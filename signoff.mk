# ==============================================================================
# signoff.mk                 Project checks, hand-off views and sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

FINAL_DB      ?= $(LAYOUT)/11_final.odb
FINAL_DEF     ?= $(BASE_DEF)
FINAL_GDS     ?= $(BASE_GDS)
FINAL_NETLIST ?= $(LAYOUT)/$(TOP).final.v
FINAL_SPEF    ?= $(BUILD)/parasitics/$(TOP).spef
FINAL_CHAINS  ?= $(ORDER_FILE)

CHECKS        ?= $(BUILD)/checks
VIEWS         ?= $(BUILD)/views
SIGNOFF_OUT   ?= $(BUILD)/signoff/$(SLOT_NAME)_$(FLOW_GRADE)

# Sub-makes read the same files as this one.
SIGNOFF_MAKE  := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CORNERS       := SS TT FF
CHECK_CORNERS := SS FF
MODES         := func shift capture

# Speed grades, by core_clk frequency in MHz, or by the DFI rate in MT/s
# for the 10,667 MT/s grade, which runs core_clk at 1,200 MHz. One layout
# of the slot serves all its grades, and each has its own sign-off
# configuration and clock periods.
GRADES_tall   := 1000 1200 10667
GRADES_square := 1000 1200
GRADES        := $(GRADES_$(SLOT))
grade_period   = $(if $(filter 1000,$(1)),1000.0,833.3)
grade_dfi_period = $(if $(filter 10667,$(1)),750.0,937.5)
grade_name     = $(SLOT_NAME)$(if $(filter-out 1000,$(1)),_$(1))
grade_toml     = signoff/$(call grade_name,$(1)).toml

# Libraries of one corner, in the order of the slow corner's list
corner_libs    = $(subst _SS_,_$(1)_,$(LIBS_SS))

# The placed layout stands in for the final one while the later stages are
# built. It has no extracted parasitics, so its clocks are timed on the
# placement estimate.
PLACED_FILES  := FINAL_DEF=$(PLACED_DEF) FINAL_NETLIST=$(LAYOUT)/6_detail_place.v \
                 CONTROLLER_NETLIST=$(LAYOUT)/6_detail_place.v \
                 FINAL_SPEF= CHECKS=$(BUILD)/checks-placed VIEWS=$(BUILD)/checks-placed/views

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

$(BUILD)/parasitics/$(TOP).spef: $(FINAL_DEF) scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	$(call run,extract,env EXTRACT_DEF=$(FINAL_DEF) EXTRACT_SPEF=$@ $(PNR_SIDE) scripts/extract_parasitics.tcl)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_SOURCES := scripts/scan_shift.sh scripts/netlist_models.sh tb/lugger_wdp_scan_tb.sv
SCAN_CUT     := tests/cases/scan_chain_cut.awk

.PHONY: scan-shift scan-shift-bad
scan-shift: $(FINAL_NETLIST) $(FINAL_CHAINS) $(SCAN_SOURCES)
	$(call run,scan_shift,scripts/scan_shift.sh $(FINAL_NETLIST) $(FINAL_CHAINS) $(CHECKS)/scan_shift)
	@grep -E '^(ok|FAIL|scan_shift)' $(LOGS)/scan_shift.log

# A copy of the netlist with chain 5 cut must fail on that chain alone.
scan-shift-bad: $(FINAL_NETLIST) $(FINAL_CHAINS) $(SCAN_SOURCES) $(SCAN_CUT)
	@echo "== scan_shift_bad"
	@mkdir -p $(CHECKS)/scan_shift_bad $(LOGS)
	@awk -f $(SCAN_CUT) $(FINAL_CHAINS) $(FINAL_NETLIST) > $(CHECKS)/scan_shift_bad/netlist.v
	@if scripts/scan_shift.sh $(CHECKS)/scan_shift_bad/netlist.v $(FINAL_CHAINS) \
	      $(CHECKS)/scan_shift_bad > $(LOGS)/scan_shift_bad.log 2>&1; then \
	  echo "== the scan shift passed a cut chain"; exit 1; fi
	@grep -q '^FAIL  chain  5 ' $(LOGS)/scan_shift_bad.log
	@test $$(grep -c '^FAIL  chain' $(LOGS)/scan_shift_bad.log) -eq 1
	@grep '^FAIL' $(LOGS)/scan_shift_bad.log
	@echo "== scan_shift_bad failed as expected"

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

RESET_SOURCES := scripts/reset_x.sh scripts/netlist_models.sh tb/lugger_wdp_reset_x_tb.sv
RESET_OPEN    := tests/cases/reset_x_open_cfg_reset.sed

.PHONY: reset-x reset-x-bad
reset-x: $(FINAL_NETLIST) $(RESET_SOURCES)
	$(call run,reset_x,scripts/reset_x.sh $(FINAL_NETLIST) $(CHECKS)/reset_x)
	@grep -E '^(ok|FAIL|unknown|reset_x)' $(LOGS)/reset_x.log

# A copy of the netlist whose cfg reset synchronizer has lost its reset must
# fail.
reset-x-bad: $(FINAL_NETLIST) $(RESET_SOURCES) $(RESET_OPEN)
	@echo "== reset_x_bad"
	@mkdir -p $(CHECKS)/reset_x_bad $(LOGS)
	@sed -f $(RESET_OPEN) $(FINAL_NETLIST) > $(CHECKS)/reset_x_bad/netlist.v
	@if cmp -s $(FINAL_NETLIST) $(CHECKS)/reset_x_bad/netlist.v; then \
	  echo "== the cfg reset edit matched nothing"; exit 1; fi
	@if scripts/reset_x.sh $(CHECKS)/reset_x_bad/netlist.v $(CHECKS)/reset_x_bad \
	      > $(LOGS)/reset_x_bad.log 2>&1; then \
	  echo "== the four-state check passed an open reset"; exit 1; fi
	@grep -q '^FAIL ' $(LOGS)/reset_x_bad.log
	@grep '^FAIL' $(LOGS)/reset_x_bad.log
	@echo "== reset_x_bad failed as expected"

# ------------------------------------------------------------------------------
# Scan shift and four-state reset at each pair of clock periods
# ------------------------------------------------------------------------------

# The final netlist's scan and reset benches with the PLL clocks at each pair
# of the testbench's periods (Makefile, BENCH_CORE_PERIODS and
# BENCH_DFI_PERIODS)
.PHONY: netlist-periods
netlist-periods: $(FINAL_NETLIST) $(FINAL_CHAINS) $(SCAN_SOURCES) $(RESET_SOURCES)
	@mkdir -p $(CHECKS)/periods
	@for core in $(BENCH_CORE_PERIODS); do \
	   for dfi in $(BENCH_DFI_PERIODS); do \
	     echo "scan $$core $$dfi"; echo "reset $$core $$dfi"; \
	   done; \
	 done | xargs -P 4 -L 1 sh -c ' \
	   out=$(CHECKS)/periods/$$0-$$1-$$2; \
	   if [ $$0 = scan ]; then \
	     scripts/scan_shift.sh $(FINAL_NETLIST) $(FINAL_CHAINS) $$out +period_ns=$$1 +dfi_period_ns=$$2; \
	   else \
	     scripts/reset_x.sh $(FINAL_NETLIST) $$out +period_ns=$$1 +dfi_period_ns=$$2; \
	   fi > $$out.log 2>&1; tail -n 1 $$out.log' > $(CHECKS)/periods/summary.txt; \
	 status=$$?; sort $(CHECKS)/periods/summary.txt; \
	 test $$status -eq 0 && test $$(grep -c ': PASS' $(CHECKS)/periods/summary.txt) -eq \
	   $$(( 2 * $(words $(BENCH_CORE_PERIODS)) * $(words $(BENCH_DFI_PERIODS)) ))

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

CLOCK_LIMITS       ?= scripts/clock_tree_limits.tcl
CLOCK_TIGHT        := tests/cases/clock_tree_limits_tight.tcl
CLOCK_SLEW_SDC     := tests/cases/func_clock_slew_limit.sdc
CLOCK_SOURCES      := scripts/clock_tree_report.tcl $(CLOCK_LIMITS) $(SDC_FILES)

# clock_tree: mode, corner, constraints, limits, report
clock_tree = env CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=$(3) CLOCK_LIMITS=$(4) CLOCK_REPORT=$(5) \
             CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_LIBS="$(call corner_libs,$(2))" \
             $(PNR_SIDE) scripts/clock_tree_report.tcl

# Every mode and corner is measured, each in a session of its own, before
# the target fails on any of them.
.PHONY: clock-trees clock-trees-bad
clock-trees: $(FINAL_DEF) $(FINAL_SPEF) $(CLOCK_SOURCES)
	@mkdir -p $(CHECKS)/clock_trees $(LOGS)
	@failed=0; \
	for mode in $(MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    name=clock_$${mode}_$${corner}; \
	    echo "== $$name"; \
	    if ! $(call clock_tree,$${mode},$${corner},$(dir $(FLOW_SDC))$${mode}.sdc,$(CLOCK_LIMITS),$(CHECKS)/clock_trees/$${name}.rpt) \
	        > $(LOGS)/$$name.log 2>&1; then \
	      failed=$$((failed + 1)); \
	    fi; \
	    if [ -f $(CHECKS)/clock_trees/$$name.rpt ]; then \
	      grep -E '^(MISS|clock trees)' $(CHECKS)/clock_trees/$$name.rpt; \
	    else \
	      tail -n 5 $(LOGS)/$$name.log; echo "== $$name wrote no report"; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "== clock trees: $$failed sessions failed"; exit 1; fi

# Limits tightened below the measured figures must fail the insertion, skew
# and SLVT checks, and a clock-path slew limit below the measured slew must
# fail the slew check.
clock-trees-bad: $(FINAL_DEF) $(FINAL_SPEF) $(CLOCK_SOURCES) $(CLOCK_TIGHT) $(CLOCK_SLEW_SDC)
	@echo "== clock_trees_bad"
	@mkdir -p $(CHECKS)/clock_trees_bad $(LOGS)
	@if $(call clock_tree,func,SS,$(dir $(FLOW_SDC))func.sdc,$(CLOCK_TIGHT),$(CHECKS)/clock_trees_bad/limits.rpt) \
	      > $(LOGS)/clock_trees_bad_limits.log 2>&1; then \
	  echo "== the clock tree check passed tightened limits"; exit 1; fi
	@grep -q '^MISS  core_clk' $(CHECKS)/clock_trees_bad/limits.rpt
	@grep -q '^MISS  dfi_clk' $(CHECKS)/clock_trees_bad/limits.rpt
	@grep -q '^MISS  SLVT share' $(CHECKS)/clock_trees_bad/limits.rpt
	@if $(call clock_tree,func,SS,$(CLOCK_SLEW_SDC),$(CLOCK_LIMITS),$(CHECKS)/clock_trees_bad/slew.rpt) \
	      > $(LOGS)/clock_trees_bad_slew.log 2>&1; then \
	  echo "== the clock tree check passed a clock-path slew limit of 1 ps"; exit 1; fi
	@grep -q '^MISS  clock-path slew' $(CHECKS)/clock_trees_bad/slew.rpt
	@grep -h '^MISS' $(CHECKS)/clock_trees_bad/limits.rpt $(CHECKS)/clock_trees_bad/slew.rpt
	@echo "== clock_trees_bad failed as expected"

# ------------------------------------------------------------------------------
# Clock duty cycle
# ------------------------------------------------------------------------------

DUTY_SOURCES   := scripts/clock_duty.tcl $(SDC_FILES)
DUTY_SLOW_FALL := tests/cases/func_clock_slow_fall.sdc

# clock_duty: mode, corner, constraints, report
clock_duty = env DUTY_MODE=$(1) DUTY_CORNER=$(2) DUTY_SDC=$(3) DUTY_REPORT=$(4) DUTY_DEF=$(FINAL_DEF) \
             DUTY_SPEF=$(FINAL_SPEF) DUTY_LIBS="$(call corner_libs,$(2))" $(PNR_SIDE) scripts/clock_duty.tcl

# Every mode and corner is measured, each in a session of its own, before
# the target fails on any of them.
.PHONY: clock-duty clock-duty-bad
clock-duty: $(FINAL_DEF) $(FINAL_SPEF) $(DUTY_SOURCES)
	@mkdir -p $(CHECKS)/clock_duty $(LOGS)
	@failed=0; \
	for mode in $(MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    name=duty_$${mode}_$${corner}; \
	    echo "== $$name"; \
	    if ! $(call clock_duty,$${mode},$${corner},$(dir $(FLOW_SDC))$${mode}.sdc,$(CHECKS)/clock_duty/$${name}.rpt) \
	        > $(LOGS)/$$name.log 2>&1; then \
	      failed=$$((failed + 1)); \
	    fi; \
	    if [ -f $(CHECKS)/clock_duty/$$name.rpt ]; then \
	      grep -E '^(ok|MISS|clock duty)' $(CHECKS)/clock_duty/$$name.rpt; \
	    else \
	      tail -n 5 $(LOGS)/$$name.log; echo "== $$name wrote no report"; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "== clock duty: $$failed sessions failed"; exit 1; fi

# One dfi_clk tree cell with a 300 ps fall must fail the fast corner, which
# passes as built, on dfi_clk alone.
clock-duty-bad: $(FINAL_DEF) $(FINAL_SPEF) $(DUTY_SOURCES) $(DUTY_SLOW_FALL)
	@echo "== clock_duty_bad"
	@mkdir -p $(CHECKS)/clock_duty_bad $(LOGS)
	@if $(call clock_duty,func,FF,$(DUTY_SLOW_FALL),$(CHECKS)/clock_duty_bad/duty.rpt) \
	      > $(LOGS)/clock_duty_bad.log 2>&1; then \
	  echo "== the duty cycle check passed a tree cell with a 300 ps fall"; exit 1; fi
	@grep -q '^MISS  dfi_clk ' $(CHECKS)/clock_duty_bad/duty.rpt
	@test $$(grep -c '^MISS' $(CHECKS)/clock_duty_bad/duty.rpt) -eq 1
	@grep '^MISS' $(CHECKS)/clock_duty_bad/duty.rpt
	@echo "== clock_duty_bad failed as expected"

# ------------------------------------------------------------------------------
# Clock duty cycle split
# ------------------------------------------------------------------------------

SPLIT_SOURCES      := scripts/clock_duty_split.tcl flow/settings.tcl $(SDC_FILES)
SPLIT_MODES        := func capture
SPLIT_CORNER       := SS
SPLIT_SOURCE_FALL  := tests/cases/func_clock_late_source_fall.sdc

# clock_duty_split: mode, constraints, report
clock_duty_split = env SPLIT_MODE=$(1) SPLIT_CORNER=$(SPLIT_CORNER) SPLIT_SDC=$(2) SPLIT_REPORT=$(3) \
                   SPLIT_DEF=$(FINAL_DEF) SPLIT_SPEF=$(FINAL_SPEF) SPLIT_LIBS="$(call corner_libs,$(SPLIT_CORNER))" \
                   $(PNR_SIDE) scripts/clock_duty_split.tcl

# The shortest low phases of core_clk and dfi_clk at the slow corner, split
# into their parts along each register's clock path. A diagnosis, not a
# target: it fails only where the parts cannot be read or do not add up.
.PHONY: clock-duty-split clock-duty-split-bad
clock-duty-split: $(FINAL_DEF) $(FINAL_SPEF) $(SPLIT_SOURCES)
	@mkdir -p $(CHECKS)/clock_duty_split $(LOGS)
	@failed=0; \
	for mode in $(SPLIT_MODES); do \
	  name=duty_split_$${mode}_$(SPLIT_CORNER); \
	  echo "== $$name"; \
	  if ! $(call clock_duty_split,$${mode},$(dir $(FLOW_SDC))$${mode}.sdc,$(CHECKS)/clock_duty_split/$${name}.rpt) \
	      > $(LOGS)/$$name.log 2>&1; then \
	    failed=$$((failed + 1)); \
	    grep '^clock duty split' $(LOGS)/$$name.log || tail -n 5 $(LOGS)/$$name.log; \
	  else \
	    sed -n '/^Summary by part/,$$p' $(CHECKS)/clock_duty_split/$${name}.rpt; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "== clock duty split: $$failed sessions failed"; exit 1; fi

# A late source latency on the fall of core_clk lies on no stage of the
# tree, so the split must refuse it.
clock-duty-split-bad: $(FINAL_DEF) $(FINAL_SPEF) $(SPLIT_SOURCES) $(SPLIT_SOURCE_FALL)
	@echo "== clock_duty_split_bad"
	@mkdir -p $(CHECKS)/clock_duty_split_bad $(LOGS)
	@if $(call clock_duty_split,func,$(SPLIT_SOURCE_FALL),$(CHECKS)/clock_duty_split_bad/split.rpt) \
	      > $(LOGS)/clock_duty_split_bad.log 2>&1; then \
	  echo "== the duty split added up with a source latency on the fall"; exit 1; fi
	@grep -q '^clock duty split func $(SPLIT_CORNER): FAIL, the clock port of .* 20.0 ps late fall' \
	  $(LOGS)/clock_duty_split_bad.log
	@grep '^clock duty split' $(LOGS)/clock_duty_split_bad.log
	@echo "== clock_duty_split_bad failed as expected"

# ------------------------------------------------------------------------------
# Timed clock controllers
# ------------------------------------------------------------------------------

TIMED_DIR     := $(CHECKS)/clock_controller_timed
TIMED_SOURCES := scripts/check_clock_controller.sh scripts/clock_controller_cells.tcl scripts/clock_controller_sdf.tcl \
                 scripts/netlist_models.sh tb/wdp_clock_controller_tb.sv tools/simulate_timed.sh
TIMED_SLOW_OR := tests/cases/clock_controller_timed_slow_or.sed

# The earliest and the latest register below each controller, by their late
# rise arrival in functional mode at the corner of the run
define probe_registers
$(TIMED_DIR)/probes_$(1).txt: $(FINAL_DEF) $(FINAL_SPEF) $(SDC_FILES) scripts/clock_probe_registers.tcl
	@mkdir -p $$(@D)
	$$(call run,probes_$(1),env PROBE_CORNER=$(1) PROBE_LIBS="$$(call corner_libs,$(1))" PROBE_DEF=$(FINAL_DEF) \
	  PROBE_SPEF=$(FINAL_SPEF) PROBE_SDC=$(dir $(FLOW_SDC))func.sdc PROBE_CONTROLLERS="core dfi" PROBE_FILE=$$@ \
	  $(PNR_SIDE) scripts/clock_probe_registers.tcl)
	@grep '^clock_probe_registers' $(LOGS)/probes_$(1).log
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call probe_registers,$(corner))))

# PLL periods of the dfi controller in fs. The tall slot's layout is built
# for the 750 ps of the 10,667 MT/s grade and is timed there too. The square
# slot's is not, so it leaves that period out.
TIMED_DFI_PERIODS_tall   := 750000 833300 937500 1000000
TIMED_DFI_PERIODS_square := 833300 937500 1000000
TIMED_DFI_PERIODS        := $(TIMED_DFI_PERIODS_$(SLOT))

# timed_controllers: corner, SDF, output folder
timed_controllers = BUILD_DIR=$(3) scripts/check_clock_controller.sh --netlist $(CONTROLLER_NETLIST) \
                    --sdf $(2) --probes $(TIMED_DIR)/probes_$(1).txt --dfi-periods "$(TIMED_DFI_PERIODS)"

TIMED_INPUTS  := $(foreach corner,$(CHECK_CORNERS),$(VIEWS)/$(SLOT_NAME)_$(corner).sdf $(TIMED_DIR)/probes_$(corner).txt)

# The controller bench on the cut with each corner's delays. Both corners
# run before the target fails on either.
.PHONY: clock-controller-timed clock-controller-timed-bad
clock-controller-timed: $(CONTROLLER_NETLIST) $(TIMED_INPUTS) $(TIMED_SOURCES)
	@mkdir -p $(LOGS)
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  name=clock_controller_timed_$$corner; \
	  echo "== $$name"; \
	  if ! $(call timed_controllers,$$corner,$(VIEWS)/$(SLOT_NAME)_$$corner.sdf,$(TIMED_DIR)/$$corner) \
	      > $(LOGS)/$$name.log 2>&1; then \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -E '^(FAIL|clock_controller_cells|clock_controller_sdf)' $(LOGS)/$$name.log; \
	  sed -n '/^Register clock pins/,/^Arrival/p' $(LOGS)/$$name.log; \
	  grep '^check_clock_controller' $(LOGS)/$$name.log || tail -n 5 $(LOGS)/$$name.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "== timed clock controllers: $$failed corners failed"; exit 1; fi

# A copy of the slow corner's delays in which the OR gate of the dfi
# controller falls slowly must fail on the dfi controller alone.
clock-controller-timed-bad: $(CONTROLLER_NETLIST) $(VIEWS)/$(SLOT_NAME)_SS.sdf $(TIMED_DIR)/probes_SS.txt $(TIMED_SOURCES) \
                            $(TIMED_SLOW_OR)
	@echo "== clock_controller_timed_bad"
	@mkdir -p $(TIMED_DIR)/bad
	@sed -f $(TIMED_SLOW_OR) $(VIEWS)/$(SLOT_NAME)_SS.sdf > $(TIMED_DIR)/bad/$(SLOT_NAME)_SS.sdf
	@if cmp -s $(VIEWS)/$(SLOT_NAME)_SS.sdf $(TIMED_DIR)/bad/$(SLOT_NAME)_SS.sdf; then \
	  echo "== the slow OR edit matched nothing"; exit 1; fi
	@if $(call timed_controllers,SS,$(TIMED_DIR)/bad/$(SLOT_NAME)_SS.sdf,$(TIMED_DIR)/bad) \
	      > $(TIMED_DIR)/bad/check.log 2>&1; then \
	  echo "== the timed controller check passed a slow OR fall"; exit 1; fi
	@grep -q '^FAIL  dfi,' $(TIMED_DIR)/bad/check.log
	@if grep -q '^FAIL  core,' $(TIMED_DIR)/bad/check.log; then \
	  echo "== the core controller failed on a dfi edit"; exit 1; fi
	@grep -c '^FAIL  dfi,' $(TIMED_DIR)/bad/check.log | sed 's/$$/ dfi runs failed/'
	@grep -m 2 -E 'pulse high|low phase' $(TIMED_DIR)/bad/check.log | sed 's/^ *//'
	@echo "== clock_controller_timed_bad failed as expected"

# ------------------------------------------------------------------------------
# Test pin paths
# ------------------------------------------------------------------------------

PIN_PATH_CORNER  := SS
PIN_PATH_SOURCES := scripts/test_pin_paths.tcl $(SDC_FILES)

# test_pin_paths: dfi_clk period, report
test_pin_paths = env CORE_PERIOD_PS=$(FLOW_PERIOD_PS) DFI_PERIOD_PS=$(1) PIN_PATH_CORNER=$(PIN_PATH_CORNER) \
                 PIN_PATH_LIBS="$(call corner_libs,$(PIN_PATH_CORNER))" PIN_PATH_DEF=$(FINAL_DEF) \
                 PIN_PATH_SPEF=$(FINAL_SPEF) PIN_PATH_CONSTRAINTS=$(dir $(FLOW_SDC)) PIN_PATH_REPORT=$(2) \
                 $(PNR_SIDE) scripts/test_pin_paths.tcl

# The power-up bound of the clock controllers counts from the first PLL edge
# at which every synchronizer's first stage samples its settled pin, and
# holds only while the longest path from each test pin to that stage stays
# under one PLL period. Each path is timed at the slow corner against one
# period of the synchronizer's clock at the slot's fastest grade, the one
# its layout is built at.
.PHONY: test-pin-paths test-pin-paths-bad
test-pin-paths: $(FINAL_DEF) $(FINAL_SPEF) $(PIN_PATH_SOURCES)
	@mkdir -p $(CHECKS) $(LOGS)
	@rm -f $(CHECKS)/test_pin_paths.rpt
	@echo "== test_pin_paths"
	@if $(call test_pin_paths,$(FLOW_DFI_PERIOD_PS),$(CHECKS)/test_pin_paths.rpt) \
	    > $(LOGS)/test_pin_paths.log 2>&1; then status=0; else status=1; fi; \
	if grep -q '^test pin paths' $(CHECKS)/test_pin_paths.rpt 2>/dev/null; then \
	  grep -E '^(ok|MISS|test pin paths)' $(CHECKS)/test_pin_paths.rpt; \
	else \
	  tail -n 5 $(LOGS)/test_pin_paths.log; echo "== test_pin_paths wrote no verdict"; status=1; \
	fi; \
	exit $$status

# A dfi_clk period of 100 ps, far below every measured path, must fail the
# three paths into the dfi controller and none into the core controller.
test-pin-paths-bad: $(FINAL_DEF) $(FINAL_SPEF) $(PIN_PATH_SOURCES)
	@echo "== test_pin_paths_bad"
	@mkdir -p $(CHECKS)/test_pin_paths_bad $(LOGS)
	@rm -f $(CHECKS)/test_pin_paths_bad/paths.rpt
	@if $(call test_pin_paths,100.0,$(CHECKS)/test_pin_paths_bad/paths.rpt) \
	      > $(LOGS)/test_pin_paths_bad.log 2>&1; then \
	  echo "== the test pin path check passed a dfi_clk period of 100 ps"; exit 1; fi
	@grep -q '^MISS  test_occ_dfi  *u_dfi_clock\.' $(CHECKS)/test_pin_paths_bad/paths.rpt
	@if grep -q '^MISS .*u_core_clock\.' $(CHECKS)/test_pin_paths_bad/paths.rpt; then \
	  echo "== a path into the core controller missed at a dfi_clk period"; exit 1; fi
	@test $$(grep -c '^MISS .*u_dfi_clock\.' $(CHECKS)/test_pin_paths_bad/paths.rpt) -eq 3
	@grep -E '^(MISS|test pin paths)' $(CHECKS)/test_pin_paths_bad/paths.rpt
	@echo "== test_pin_paths_bad failed as expected"

# ------------------------------------------------------------------------------
# Hold repair cells
# ------------------------------------------------------------------------------

HOLD_DEF    ?= $(FINAL_DEF)
HOLD_SPEF   ?= $(FINAL_SPEF)
HOLD_REPORT ?= $(CHECKS)/hold_cells.rpt

# A count, not a check: it fails only where it cannot attribute a cell.
.PHONY: hold-cells
hold-cells: $(HOLD_DEF) $(if $(HOLD_SPEF),$(HOLD_SPEF)) scripts/hold_cells.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(dir $(HOLD_REPORT))
	$(call run,hold_cells,env HOLD_DEF=$(HOLD_DEF) HOLD_SPEF=$(HOLD_SPEF) HOLD_REPORT=$(HOLD_REPORT) \
	  $(PNR_SIDE) scripts/hold_cells.tcl)
	@cat $(HOLD_REPORT)

# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------

# The pin table of each slot in the integration notes is generated from the
# final DEF, between the slot's own markers (".. pin table start" in the
# tall slot, ".. pin table start (square)" in the square). The target
# rewrites it in place, and the diff shows what moved.
PIN_DOC ?= doc/integration.rst

.PHONY: pin-table
pin-table: $(FINAL_DEF) scripts/pin_table.tcl flow/pin_plan.tcl flow/settings.tcl
	$(call run,pin_table,env PIN_DEF=$(FINAL_DEF) PIN_DOC=$(PIN_DOC) $(PNR_SIDE) scripts/pin_table.tcl)
	@sed -n '/^port net wire length/,$$p' $(LOGS)/pin_table.log

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# Each check runs, and the target then fails if any of them failed. A check
# that fails with a row of its own key in the pending list counts as open,
# as the sign-off command counts its own items, and a listed check that
# passes fails the target until its row is removed. The key is the check's
# name in the tall slot (scan-shift, clock-duty@1000) and carries the slot in
# the others (scan-shift@square, clock-duty@square@1000).
PENDING      := signoff/pending
PENDING_SLOT := $(if $(filter-out tall,$(SLOT)),@$(SLOT))

# Checks of the layout, and checks that read the constraints or a sign-off
# run, which run once for each grade (CHECK@GRADE).
PROJECT_CHECKS := floorplan-final scan-shift scan-shift-bad reset-x reset-x-bad netlist-periods \
                  clock-controller-netlist clock-controller-netlist-bad \
                  clock-controller-timed clock-controller-timed-bad test-pin-paths test-pin-paths-bad \
                  clock-controller-proof clock-controller-proof-bad spare-cells spare-cells-bad \
                  counter-saturation counter-saturation-netlist counter-mutants \
                  idle-power@1000 idle-power-bad@1000 \
                  $(foreach grade,$(GRADES),clock-trees@$(grade) clock-trees-bad@$(grade) \
                    clock-duty@$(grade) clock-duty-bad@$(grade) clock-duty-split@$(grade) clock-duty-split-bad@$(grade) \
                    power-breakdown@$(grade) power-breakdown-bad@$(grade))

# The settings under which a check runs at one grade
grade_vars = CORE_PERIOD_PS=$(call grade_period,$(1)) DFI_PERIOD_PS=$(call grade_dfi_period,$(1)) SIGNOFF_OUT=$(BUILD)/signoff/$(call grade_name,$(1)) \
             CHECKS=$(BUILD)/checks/$(1) POWER_LIMITS=signoff/$(call grade_name,$(1)).limits.toml

# The spare cells of the final layout: in place, fixed, every kind left in
# every region, and within reach of every register. The bad case moves one.
.PHONY: spare-cells spare-cells-bad
spare-cells: $(FINAL_DEF)
	@$(SIGNOFF_MAKE) spare-report SPARE_DEF=$(FINAL_DEF) SPARE_REPORT=$(CHECKS)/spare_report.rpt

spare-cells-bad: $(FINAL_DEF)
	@$(SIGNOFF_MAKE) spare-report-bad SPARE_DEF=$(FINAL_DEF)

# The floorplan and scan targets, and the pin plan, on the final layout
.PHONY: floorplan-final
floorplan-final: $(FINAL_DEF) $(FLOOR_DEF)
	@$(SIGNOFF_MAKE) check-floorplan CHECK_DEF=$(FINAL_DEF)

.PHONY: signoff-scripts signoff-scripts-placed
signoff-scripts:
	@failed=""; open=""; stale=""; \
	for entry in $(PROJECT_CHECKS); do \
	  check=$${entry%@*}; settings=""; key=$$check$(PENDING_SLOT); \
	  case $$entry in \
	    *@1000) settings="$(call grade_vars,1000)"; key=$$key@1000;; \
	    *@1200) settings="$(call grade_vars,1200)"; key=$$key@1200;; \
	    *@10667) settings="$(call grade_vars,10667)"; key=$$key@10667;; \
	  esac; \
	  listed=$$(grep -c "^$$key[[:space:]]" $(PENDING) 2>/dev/null); \
	  if $(SIGNOFF_MAKE) $$check $$settings; then \
	    if [ "$$listed" != "" ] && [ "$$listed" -gt 0 ]; then stale="$$stale $$key"; fi; \
	  elif [ "$$listed" != "" ] && [ "$$listed" -gt 0 ]; then \
	    open="$$open $$key"; \
	  else \
	    failed="$$failed $$key"; \
	  fi; \
	done; \
	count() { echo $$1 | wc -w; }; \
	passed=$$(( $(words $(PROJECT_CHECKS)) - $$(count "$$failed") - $$(count "$$open") )); \
	echo "signoff-scripts: $$passed passed, $$(count "$$open") open, $$(count "$$failed") failed"; \
	if [ -n "$$open" ]; then echo "== open, listed in $(PENDING):$$open"; fi; \
	if [ -n "$$stale" ]; then echo "== passed but still listed in $(PENDING):$$stale"; fi; \
	if [ -n "$$failed$$stale" ]; then echo "== failed:$$failed$$stale"; exit 1; fi

signoff-scripts-placed: $(PLACED_DEF) $(LAYOUT)/6_detail_place.v
	@$(SIGNOFF_MAKE) signoff-scripts $(PLACED_FILES)

$(LAYOUT)/6_detail_place.v: $(LAYOUT)/6_detail_place.odb
	@test -f $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The timing models are written from a copy of the constraints without
# set_driving_cell.
MODEL_SDC_DIR := $(BUILD)/model_constraints

$(MODEL_SDC_DIR)/func.sdc: $(SDC_FILES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in $(SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@if grep -q set_driving_cell $(@D)/*.sdc; then echo "== set_driving_cell is left in $(@D)"; exit 1; fi

# Each corner's model is written in a session that holds only that corner's
# libraries, because with several corners loaded every model takes the slow
# corner's clock-to-output.
define timing_view
$(VIEWS)/$(SLOT_NAME)_$(1).lib: $(FINAL_DEF) $(FINAL_SPEF) $(MODEL_SDC_DIR)/func.sdc scripts/write_views.tcl
	@mkdir -p $(VIEWS)
	$$(call run,view_$(1),env VIEW_NAME=$(SLOT_NAME) VIEW_CORNER=$(1) VIEW_LIBS="$$(call corner_libs,$(1))" \
	  VIEW_DEF=$(FINAL_DEF) VIEW_SPEF=$(FINAL_SPEF) VIEW_SDC=$(MODEL_SDC_DIR)/func.sdc VIEW_LIBERTY=$$@ \
	  VIEW_LEF=$(if $(filter SS,$(1)),$(VIEWS)/$(SLOT_NAME).lef) $(PNR_SIDE) scripts/write_views.tcl)
	@test -s $$@

# The kit has one set of extraction rules, so every corner's file holds the
# same extraction.
$(VIEWS)/$(SLOT_NAME)_$(1).spef: $(FINAL_SPEF)
	@mkdir -p $(VIEWS)
	cp $$< $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(corner))))

# The test modes' timing models, one for each mode and corner, from the same
# copy of the constraints and named after the mode
# (lugger_wdp_shift_SS.lib). The functional models above keep their names.
TEST_MODES := shift capture

define mode_view
$(VIEWS)/$(SLOT_NAME)_$(2)_$(1).lib: $(FINAL_DEF) $(FINAL_SPEF) $(MODEL_SDC_DIR)/func.sdc scripts/write_views.tcl
	@mkdir -p $(VIEWS)
	$$(call run,view_$(2)_$(1),env VIEW_NAME=$(SLOT_NAME)_$(2) VIEW_CORNER=$(1) VIEW_LIBS="$$(call corner_libs,$(1))" \
	  VIEW_DEF=$(FINAL_DEF) VIEW_SPEF=$(FINAL_SPEF) VIEW_SDC=$(MODEL_SDC_DIR)/$(2).sdc VIEW_LIBERTY=$$@ VIEW_LEF= \
	  $(PNR_SIDE) scripts/write_views.tcl)
	@test -s $$@
endef
$(foreach corner,$(CORNERS),$(foreach mode,$(TEST_MODES),$(eval $(call mode_view,$(corner),$(mode)))))

# The delay files are written like the timing models, one corner to a
# session, because with several corners loaded the fast corner's delays come
# out slow.
define delay_file
$(VIEWS)/$(SLOT_NAME)_$(1).sdf: $(FINAL_DEF) $(FINAL_SPEF) $(SDC_FILES) scripts/write_sdf.tcl
	@mkdir -p $(VIEWS)
	$$(call run,sdf_$(1),env SDF_LIBS="$$(call corner_libs,$(1))" SDF_DEF=$(FINAL_DEF) SDF_SPEF=$(FINAL_SPEF) \
	  SDF_CONSTRAINTS=$(dir $(FLOW_SDC)) SDF_FILE=$$@ $(PNR_SIDE) scripts/write_sdf.tcl)
	@test -s $$@
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call delay_file,$(corner))))

# The abstract is written in the slow corner's session.
$(VIEWS)/$(SLOT_NAME).lef: $(VIEWS)/$(SLOT_NAME)_SS.lib
	@test -s $@

$(VIEWS)/$(SLOT_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(SLOT_NAME).v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(SLOT_NAME).def: $(FINAL_DEF)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(SLOT_NAME).odb: $(FINAL_DB)
	@mkdir -p $(VIEWS)
	cp $< $@

# ------------------------------------------------------------------------------
# Resolved constraints
# ------------------------------------------------------------------------------

# Each resolved file is read on the views' netlist and parasitics, in a
# session that holds nothing of the sign-off installation.
# readback: constraints, corner
readback = env READBACK_SDC=$(1) READBACK_LIBS="$(call corner_libs,$(2))" READBACK_NETLIST=$(VIEWS)/$(SLOT_NAME).v \
           READBACK_SPEF=$(VIEWS)/$(SLOT_NAME)_$(2).spef READBACK_HELPER=$(SDC_HELPER) \
           $(PNR_SIDE) scripts/readback_constraints.tcl

# Each mode's constraints are written as one file for each corner, with the
# port budgets turned into numbers on the final layout and every sourced file
# in place.
define resolved_constraints
$(VIEWS)/$(SLOT_NAME)_$(3)_$(1)_$(2).sdc: $(FINAL_DEF) $(FINAL_SPEF) $(SDC_FILES) scripts/resolve_constraints.tcl
	@mkdir -p $(VIEWS)
	$$(call run,resolve_$(3)_$(1)_$(2),env CORE_PERIOD_PS=$(call grade_period,$(3)) \
	  DFI_PERIOD_PS=$(call grade_dfi_period,$(3)) RESOLVE_CORNER=$(2) \
	  RESOLVE_LIBS="$$(call corner_libs,$(2))" RESOLVE_DEF=$(FINAL_DEF) RESOLVE_SPEF=$(FINAL_SPEF) \
	  RESOLVE_SDC=$(dir $(FLOW_SDC))$(1).sdc RESOLVE_HELPER=$(SDC_HELPER) RESOLVE_OUT=$$@ $(PNR_SIDE) \
	  scripts/resolve_constraints.tcl)
	@grep '^resolved' $(LOGS)/resolve_$(3)_$(1)_$(2).log

$(CHECKS)/readback/$(3)_$(1)_$(2).passed: $(VIEWS)/$(SLOT_NAME)_$(3)_$(1)_$(2).sdc $(VIEWS)/$(SLOT_NAME).v \
                                          $(VIEWS)/$(SLOT_NAME)_$(2).spef scripts/readback_constraints.tcl
	@mkdir -p $$(@D)
	$$(call run,readback_$(3)_$(1)_$(2),$$(call readback,$(VIEWS)/$(SLOT_NAME)_$(3)_$(1)_$(2).sdc,$(2)))
	@grep -E '^(ok|FAIL|worst)' $(LOGS)/readback_$(3)_$(1)_$(2).log
	@touch $$@
endef
$(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(eval $(call resolved_constraints,$(mode),$(corner),$(grade))))))

READBACK_BAD := tests/cases/readback_missing_pin.sdc

# The functional set with one more exception, on a pin that the netlist does
# not have, must fail the read-back.
.PHONY: views-readback-bad
views-readback-bad: $(VIEWS)/$(SLOT_NAME)_1200_func_SS.sdc $(VIEWS)/$(SLOT_NAME).v $(VIEWS)/$(SLOT_NAME)_SS.spef \
                    scripts/readback_constraints.tcl $(READBACK_BAD)
	@echo "== readback_bad"
	@mkdir -p $(CHECKS)/readback_bad $(LOGS)
	@cat $(VIEWS)/$(SLOT_NAME)_1200_func_SS.sdc $(READBACK_BAD) > $(CHECKS)/readback_bad/$(SLOT_NAME)_1200_func_SS.sdc
	@if $(call readback,$(CHECKS)/readback_bad/$(SLOT_NAME)_1200_func_SS.sdc,SS) > $(LOGS)/readback_bad.log 2>&1; then \
	  echo "== the read-back passed an exception on a missing pin"; exit 1; fi
	@grep -q '^FAIL .*u_core_clock.u_pll_gate.u_icg/ENB' $(LOGS)/readback_bad.log
	@grep '^FAIL' $(LOGS)/readback_bad.log
	@echo "== readback_bad failed as expected"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

VIEW_FILES := $(VIEWS)/$(SLOT_NAME).gds $(VIEWS)/$(SLOT_NAME).lef $(VIEWS)/$(SLOT_NAME).v $(VIEWS)/$(SLOT_NAME).def $(VIEWS)/$(SLOT_NAME).odb \
              $(foreach corner,$(CORNERS),$(VIEWS)/$(SLOT_NAME)_$(corner).lib $(VIEWS)/$(SLOT_NAME)_$(corner).spef \
                $(foreach mode,$(TEST_MODES),$(VIEWS)/$(SLOT_NAME)_$(mode)_$(corner).lib)) \
              $(foreach corner,$(CHECK_CORNERS),$(VIEWS)/$(SLOT_NAME)_$(corner).sdf) \
              $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),\
                $(VIEWS)/$(SLOT_NAME)_$(grade)_$(mode)_$(corner).sdc)))

READBACKS  := $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),\
                $(CHECKS)/readback/$(grade)_$(mode)_$(corner).passed)))

.PHONY: views
views: $(VIEW_FILES) $(READBACKS)
	@ls -l $(VIEW_FILES)

# The released abstract is committed, and sign-off compares every new one
# with it, so a pin that moves fails sign-off. This target renews it.
.PHONY: release-lef
release-lef: $(VIEWS)/$(SLOT_NAME).lef
	@mkdir -p views
	cp $< views/$(SLOT_NAME).lef

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off command and the project's checks all run on the slot's
# layout, and the target then fails if any of them failed. SIGNOFF_FLAGS
# goes to each sign-off run (--record renews the slot's rows of
# runs/signoff.csv).
SIGNOFF_FLAGS ?=

.PHONY: signoff-slot signoff-release clean-signoff
signoff-slot: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_CHAINS)
	@mkdir -p $(LOGS)
	@failed=""; \
	$(SIGNOFF_MAKE) views || failed="$$failed views"; \
	for grade in $(GRADES); do \
	  toml=signoff/$(SLOT_NAME)$$( [ $$grade = 1000 ] || echo _$$grade ).toml; \
	  out=$(BUILD)/signoff/$$(basename $$toml .toml); \
	  echo "== signoff run $$toml $(SIGNOFF_FLAGS)"; \
	  signoff run $$toml --out $$out $(SIGNOFF_FLAGS) > $(LOGS)/signoff_$$grade.log 2>&1 || failed="$$failed signoff@$$grade"; \
	  tail -n 20 $(LOGS)/signoff_$$grade.log; \
	done; \
	$(SIGNOFF_MAKE) signoff-scripts || failed="$$failed signoff-scripts"; \
	$(SIGNOFF_MAKE) views-readback-bad || failed="$$failed views-readback-bad"; \
	if [ -n "$$failed" ]; then echo "== signoff of the $(SLOT) slot failed:$$failed"; exit 1; fi; \
	echo "== signoff of the $(SLOT) slot passed"

# The release bars on the layout and views that make signoff-slot left, one
# grade after the other
signoff-release:
	@mkdir -p $(LOGS)
	@failed=""; \
	for grade in $(GRADES); do \
	  toml=signoff/$(SLOT_NAME)$$( [ $$grade = 1000 ] || echo _$$grade ).toml; \
	  out=$(BUILD)/signoff-release/$$(basename $$toml .toml); \
	  echo "== signoff run $$toml --release"; \
	  signoff run $$toml --release --out $$out > $(LOGS)/release_$$grade.log 2>&1 || failed="$$failed release@$$grade"; \
	  tail -n 5 $(LOGS)/release_$$grade.log; \
	done; \
	if [ -n "$$failed" ]; then echo "== signoff-release failed:$$failed"; exit 1; fi

clean-signoff:
	rm -rf $(CHECKS) $(BUILD)/checks-placed $(VIEWS) $(MODEL_SDC_DIR) $(BUILD)/parasitics $(BUILD)/signoff \
	  $(BUILD)/signoff-release

# ------------------------------------------------------------------------------
# Sign-off of both slots
# ------------------------------------------------------------------------------

# Each slot is built and signed off at both grades, then every configuration
# is run under the release bars. The runs go one after the other, because a
# sign-off run takes much of the machine's memory. The target fails if any
# of them failed.
.PHONY: signoff
signoff:
	@failed=""; \
	for slot in $(SLOTS); do \
	  $(MAKE) --no-print-directory SLOT=$$slot signoff-slot || failed="$$failed signoff@$$slot"; \
	done; \
	for slot in $(SLOTS); do \
	  $(MAKE) --no-print-directory SLOT=$$slot signoff-release || failed="$$failed release@$$slot"; \
	done; \
	if [ -n "$$failed" ]; then echo "== signoff failed:$$failed"; exit 1; fi; \
	echo "== signoff passed"

# ------------------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------------------

IDLE_NETLIST   ?= $(FINAL_NETLIST)
IDLE_DEF       ?= $(FINAL_DEF)
IDLE_SPEF      ?= $(SIGNOFF_OUT)/parasitics/TT.spef
IDLE_SDC       ?= $(dir $(FLOW_SDC))func.sdc
IDLE_START_NS  ?= 500
IDLE_WINDOW_NS ?= 2000
IDLE_DIR       := $(CHECKS)/idle_power
IDLE_SOURCES   := scripts/idle_power.sh scripts/idle_power_tb.sv scripts/idle_power.tcl scripts/netlist_models.sh \
                  $(SDC_FILES)

IDLE_RENAMED   := tests/cases/idle_power_renamed_nets.sed

idle_window    = IDLE_START_NS=$(1) IDLE_WINDOW_NS=$(IDLE_WINDOW_NS)

# idle_power: run folder, report
idle_power     = env $(call idle_window,$(IDLE_START_NS)) IDLE_LIBS="$(call corner_libs,TT)" IDLE_DEF=$(IDLE_DEF) \
                 IDLE_SPEF=$(IDLE_SPEF) IDLE_SDC=$(IDLE_SDC) IDLE_VCD=$(1)/idle.vcd IDLE_RUN=$(1)/idle_run.txt \
                 IDLE_REPORT=$(2) $(PNR_SIDE) scripts/idle_power.tcl

# The netlist runs with every clock but shift_clk, no traffic and the register
# port idle once STATUS shows the configuration applied. The window is timed
# at TT on the sign-off extraction.
.PHONY: idle-power idle-power-bad
idle-power: $(IDLE_NETLIST) $(IDLE_DEF) $(IDLE_SPEF) $(IDLE_SOURCES)
	$(call run,idle_run,env $(call idle_window,$(IDLE_START_NS)) scripts/idle_power.sh $(IDLE_NETLIST) $(IDLE_DIR))
	$(call run,idle_power,$(call idle_power,$(IDLE_DIR),$(CHECKS)/idle_power.rpt))
	@cat $(CHECKS)/idle_power.rpt

# A window that opens at 60 ns, before STATUS shows the configuration
# applied, must fail the run, and a dump whose signals match no net must fail
# the annotation.
idle-power-bad: idle-power $(IDLE_RENAMED)
	@echo "== idle_power_bad"
	@mkdir -p $(CHECKS)/idle_power_bad $(LOGS)
	@if env $(call idle_window,60) scripts/idle_power.sh $(IDLE_NETLIST) $(CHECKS)/idle_power_bad/early \
	      > $(LOGS)/idle_power_bad_early.log 2>&1; then \
	  echo "== the idle run passed a window before the configuration was applied"; exit 1; fi
	@grep -q '^FAIL  configuration applied only after the window start' $(LOGS)/idle_power_bad_early.log
	@grep -m 1 '^FAIL  configuration applied only after the window start' $(LOGS)/idle_power_bad_early.log
	@mkdir -p $(CHECKS)/idle_power_bad/renamed
	@sed -f $(IDLE_RENAMED) $(IDLE_DIR)/idle.vcd > $(CHECKS)/idle_power_bad/renamed/idle.vcd
	@cp $(IDLE_DIR)/idle_run.txt $(CHECKS)/idle_power_bad/renamed/
	@if cmp -s $(IDLE_DIR)/idle.vcd $(CHECKS)/idle_power_bad/renamed/idle.vcd; then \
	  echo "== the renaming matched nothing"; exit 1; fi
	@if $(call idle_power,$(CHECKS)/idle_power_bad/renamed,$(CHECKS)/idle_power_bad/renamed.rpt) \
	      > $(LOGS)/idle_power_bad_renamed.log 2>&1; then \
	  echo "== the idle power passed a dump that annotates no pin"; exit 1; fi
	@grep -q '^MISS  pins annotated from the dump' $(CHECKS)/idle_power_bad/renamed.rpt
	@grep '^MISS' $(CHECKS)/idle_power_bad/renamed.rpt
	@echo "== idle_power_bad failed as expected"

# ------------------------------------------------------------------------------
# IR drop map
# ------------------------------------------------------------------------------

# The static drop of both rails at the grade that the slot is built for, drawn from the ir
# folder of a finished sign-off run over the layout that it judged
IR_SIGNOFF    ?= $(BUILD)/signoff/$(SLOT_NAME)_$(FLOW_GRADE)
IR_LIMITS     ?= signoff/$(SLOT_NAME)_$(FLOW_GRADE).limits.toml
IR_MAP        ?= $(LAYOUT)/$(TOP).ir.png

.PHONY: ir-map
ir-map: $(FINAL_DEF) $(IR_LIMITS) scripts/ir_map.py
	@test -f $(IR_SIGNOFF)/ir/VDD.voltage.csv || { echo "== no sign-off ir results in $(IR_SIGNOFF)"; exit 1; }
	$(call run,ir_map,python3 scripts/ir_map.py --ir $(IR_SIGNOFF)/ir --def $(FINAL_DEF) \
	  --lef $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef) --limits $(IR_LIMITS) --out $(IR_MAP))
	@grep -E '^(VDD|VSS|wrote)' $(LOGS)/ir_map.log

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

POWER_SIGNOFF  ?= $(SIGNOFF_OUT)
POWER_DEF      ?= $(FINAL_DEF)
POWER_RTL      ?= $(RTL)
POWER_LIMITS   ?= signoff/$(SLOT_NAME).limits.toml
POWER_REPORT   ?= $(CHECKS)/power_breakdown.rpt
POWER_SOURCES  := scripts/power_breakdown.sh scripts/power_breakdown.tcl scripts/power_breakdown.py \
                  scripts/power_bank_count.sv tools/verilate.sh design.json

POWER_TRUNCATE := tests/cases/power_instances_truncated.awk

# power_breakdown: sign-off folder, work folder, report
power_breakdown = env POWER_SIGNOFF=$(1) POWER_OUT=$(2) POWER_REPORT=$(3) POWER_DEF=$(POWER_DEF) \
                  POWER_RTL="$(POWER_RTL)" POWER_LIBS="$(call corner_libs,TT)" POWER_LIMITS=$(POWER_LIMITS) \
                  POWER_PNR="$(PNR_SIDE)" scripts/power_breakdown.sh

# Sign-off's workload power at TT by group, unit, clock tree and register
# bank, from the folder of a finished sign-off run and its layout. The
# register banks are counted in a run of the same workload on POWER_RTL.
.PHONY: power-breakdown power-breakdown-bad
power-breakdown: $(POWER_DEF) $(POWER_RTL) $(POWER_LIMITS) $(POWER_SOURCES)
	$(call run,power_breakdown,$(call power_breakdown,$(POWER_SIGNOFF),$(CHECKS)/power,$(POWER_REPORT)))
	@grep -E '^(ok|FAIL|power_breakdown)' $(POWER_REPORT)

# A copy of the sign-off folder whose instance table lacks its last 30,000 rows
# must fail on the cells that it lacks.
power-breakdown-bad: $(POWER_DEF) $(POWER_RTL) $(POWER_LIMITS) $(POWER_SOURCES) $(POWER_TRUNCATE)
	@echo "== power_breakdown_bad"
	@rm -rf $(CHECKS)/power_bad
	@mkdir -p $(CHECKS)/power_bad/signoff/power $(LOGS)
	@for item in $(POWER_SIGNOFF)/*; do \
	  if [ $$(basename $$item) != power ]; then ln -s $$(readlink -f $$item) $(CHECKS)/power_bad/signoff/; fi; \
	done
	@for item in $(POWER_SIGNOFF)/power/*; do \
	  if [ $$(basename $$item) != instances.tsv ]; then ln -s $$(readlink -f $$item) $(CHECKS)/power_bad/signoff/power/; fi; \
	done
	@awk -f $(POWER_TRUNCATE) $(POWER_SIGNOFF)/power/instances.tsv > $(CHECKS)/power_bad/signoff/power/instances.tsv
	@if $(call power_breakdown,$(CHECKS)/power_bad/signoff,$(CHECKS)/power_bad/work,$(CHECKS)/power_bad/power_breakdown.rpt) \
	      > $(LOGS)/power_breakdown_bad.log 2>&1; then \
	  echo "== the power breakdown passed a truncated instance table"; exit 1; fi
	@grep -q '^FAIL  .* cells of the layout are missing from the instance table' $(LOGS)/power_breakdown_bad.log
	@grep -q '^FAIL  standard cells against power less macros' $(LOGS)/power_breakdown_bad.log
	@grep '^FAIL' $(LOGS)/power_breakdown_bad.log
	@echo "== power_breakdown_bad failed as expected"

# ------------------------------------------------------------------------------
# Known risks
# ------------------------------------------------------------------------------

RISK_SPEF   ?= $(SIGNOFF_OUT)/parasitics/SS.spef
RISK_REPORT ?= $(CHECKS)/risk_slack.rpt

# Setup slack at SS into the registers of the ECC trees and the issue
# decision, on sign-off's parasitics. A figure for the records, not a check.
.PHONY: risk-slack
risk-slack: $(FINAL_DEF) $(RISK_SPEF) scripts/risk_slack.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(CHECKS)
	$(call run,risk_slack,env RISK_DEF=$(FINAL_DEF) RISK_SPEF=$(RISK_SPEF) RISK_SDC=$(dir $(FLOW_SDC))func.sdc \
	  RISK_LIBS="$(LIBS_SS)" RISK_REPORT=$(RISK_REPORT) $(PNR_SIDE) scripts/risk_slack.tcl)
	@cat $(RISK_REPORT)
