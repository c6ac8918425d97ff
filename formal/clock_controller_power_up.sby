# ============================================================================
# clock_controller_power_up.sby  Clock controller power-up proofs
# ============================================================================

[tasks]
convergence convergence_cover convergence_late_settle: two_copies
convergence convergence_late_settle: prove
convergence_cover: cover
convergence_late_settle: late_settle

[options]
prove: mode prove
cover: mode cover
multiclock on
timeout 120

# The base case of the two copies reaches edge 6 from a low pll_clk, so that
# a copy that settles late fails there with a trace.
two_copies: depth 12

# After a failure the base case goes on, so that a bad copy shows the first
# failing step of every property.
[engines]
prove: smtbmc --keep-going z3
cover: smtbmc z3

[script]
two_copies: read_slang -f sources.f --top clock_controller_convergence
prep -flatten

# Paths are taken from the top of the checkout, where make runs sby.
[files]
~late_settle: rtl/wdp_clock_controller.sv
late_settle: wdp_clock_controller.sv tests/cases/clock_controller_late_settle.sv
rtl/wdp_sync.sv
rtl/wdp_clock_gate.sv
model/ICGx2_ASAP7_75t_SL.sv
model/OR2x4_ASAP7_75t_SL.sv
formal/clock_controller_convergence.sv

[file sources.f]
wdp_clock_controller.sv
wdp_sync.sv
wdp_clock_gate.sv
ICGx2_ASAP7_75t_SL.sv
OR2x4_ASAP7_75t_SL.sv
clock_controller_convergence.sv
