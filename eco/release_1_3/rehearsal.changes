# ==============================================================================
# rehearsal.changes          Spare-cell rehearsal of the metal-only ECO
# ==============================================================================
#
# One edit a line. A net is named as the netlist prints it, or written as
# @INST/PIN for the net on that pin. A pin is INST/PIN. Names may hold * and
# must match exactly one object.
#
#   pair        NET INVERTER INVERTER [LOAD ...]   loads (all if none named) behind two spare inverters
#   connect     PIN NET                            spare pin onto a net, off its tie
#   disconnect  PIN                                spare output left open
#   tie         PIN                                spare input back onto its island's tie
#   move        FROM TO [LOAD ...]                 loads (all if none named) from one net to another
#   reroute     NET                                wire taken off and routed again

# Two loads of lost_count[4] behind an inverter pair. The next flop's scan
# input stays on the register.
pair        @u_register_port.lost_count[4]*/QN  spare_reg00_inv0 spare_reg00_inv1  _28578_/A _28432_/B1

# A spare flop on the clock leaf of lost_count[4], its output into a spare
# NAND
connect     spare_reg00_flop0/CLK  @u_register_port.lost_count[4]*/CLK
connect     spare_reg00_nand0/A    @spare_reg00_flop0/QN
