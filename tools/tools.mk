# ==============================================================================
# tools.mk                   Command lines of the team's tools
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_VERSION    := $(shell gatesyn --version 2>/dev/null)
SYNTH            := gatesyn tools/synth.tcl

# Reference netlist of the RTL for equivalence: $(1) libraries, $(2) ports to
# take off, $(3) output file, $(4) sources
SYNTH_REF         = gatesyn ref --top $(TOP) --threads $(THREADS) \
                    $(foreach lib,$(1),--lib $(lib)) $(foreach port,$(2),--remove-port $(port)) \
                    -o $(3) $(4)

# The kit ICG for inferred gates. Its SE pin later takes scan_en.
SYNTH_CLOCK_GATE := ICGx2_ASAP7_75t_SL

# Cells that synthesis may not use:
#   the platform's weak cells (pin access),
#   scan flops (swapped in after the floorplan),
#   flops that have no scan twin,
#   every ICG but the one above,
#   SLVT logic (timing repair may still swap to it).
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* \
                    SDF* DFFHQx4* DFFLQx4* \
                    ICGx1_* ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                    *_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

PNR_VERSION      := $(shell laypnr --version 2>/dev/null)
PNR              := laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_SIDE         := laypnr -no_init -no_splash -threads $(THREADS_SIDE) -exit

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_VERSION      := $(shell poppy --version 2>/dev/null)
SIM              := poppy sim

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_VERSION    := $(shell eqcheck --version 2>/dev/null)
EQUIV            := eqcheck --config
EQUIV_JOB        := tools/eqcheck.yaml.in

# The checker refuses links and inputs in its working folder, so it runs in a
# real folder with its inputs one level below.
EQUIV_REAL_DIR    = $(abspath $(shell readlink -f $(1)))
