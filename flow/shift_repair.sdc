# ==============================================================================
# shift_repair.sdc           Shift mode as timing repair reads it
# ==============================================================================

source [file join [file dirname [info script]] .. constraints shift.sdc]

# The timer passes no rising edge through a clock gate whose enable is held
# at 1, which in shift is every gate on scan_en and both shift legs. The
# repair view frees scan_en, so that shift_clk reaches every flop, and holds
# each scan flop's SE pin instead, so that only the chain paths are timed.
unset_case_analysis [get_ports scan_en]
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

# scan_en only changes while shift_clk is low and is static through shift.
set_false_path -from [get_ports scan_en]
