# ==============================================================================
# readback_missing_pin.sdc   Exception through a missing clock gate pin
# ==============================================================================

# The PLL gate enable of the core clock controller is static in shift, so hold
# through it is not checked.
set_false_path -hold -through [get_pins {u_core_clock.u_pll_gate.u_icg/ENB}]
