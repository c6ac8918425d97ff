# ============================================================================
# clock_controller_power_up.sby  Clock controller power-up proofs
# ============================================================================

[tasks]
convergence convergence_cover convergence_late_settle: two_copies
whole_pulses whole_pulses_cover: one_copy
func func_cover: start_mode func_pins
shift shift_cover: start_mode shift_pins
capture capture_cover: start_mode capture_pins
convergence convergence_late_settle whole_pulses func shift capture: prove
convergence_cover whole_pulses_cover func_cover shift_cover capture_cover: cover
convergence_late_settle: late_settle

[options]
prove: mode prove
cover: mode cover
multiclock on
timeout 120

# The base case of the two copies reaches edge 6 from a low pll_clk, so that
# a copy that settles late fails there with a trace. With one step per
# pll_clk phase, 16 steps hold more than the capture mode's six edges.
two_copies: depth 12
one_copy: depth 4
start_mode: depth 16

# After a failure the base case goes on, so that a bad copy shows the first
# failing step of every property.
[engines]
prove: smtbmc --keep-going z3
cover: smtbmc z3

[script]
two_copies: read_slang -f sources.f --top clock_controller_convergence
one_copy: read_slang -f sources.f --top clock_controller_whole_pulses
func_pins: read_slang -f sources.f --top clock_controller_start_mode -G TEST_MODE=0 -G SCAN_EN=0
shift_pins: read_slang -f sources.f --top clock_controller_start_mode -G TEST_MODE=1 -G SCAN_EN=1
capture_pins: read_slang -f sources.f --top clock_controller_start_mode -G TEST_MODE=1 -G SCAN_EN=0
prep -flatten

# The harness keeps the previous step in flops on formal_step, which become
# flops of the solver's own step here, before the clocks are modelled.
formalff -clk2ff w:formal_step %co1:+[CLK] t:$dff %i

# Paths are taken from the top of the checkout, where make runs sby.
[files]
~late_settle: rtl/wdp_clock_controller.sv
late_settle: wdp_clock_controller.sv tests/cases/clock_controller_late_settle.sv
rtl/wdp_sync.sv
rtl/wdp_clock_gate.sv
model/ICGx2_ASAP7_75t_SL.sv
model/OR2x4_ASAP7_75t_SL.sv
formal/clock_controller_convergence.sv
formal/clock_controller_whole_pulses.sv
formal/clock_controller_start_mode.sv

[file sources.f]
wdp_clock_controller.sv
wdp_sync.sv
wdp_clock_gate.sv
ICGx2_ASAP7_75t_SL.sv
OR2x4_ASAP7_75t_SL.sv
clock_controller_convergence.sv
clock_controller_whole_pulses.sv
clock_controller_start_mode.sv
