# ============================================================================
# sequencer_slow_at_wrlat_4.sed  Sequencer a cycle slower at tphy_wrlat 4
# ============================================================================

# Bursts spaced one DFI cycle wider at the top of the tphy_wrlat range, as
# from a sequencer whose burst registers fell a cycle short there
s/^  assign interval = (head_gap > {1'b0, spacing}) ? head_gap : {1'b0, spacing};$/  assign interval = ((head_gap > {1'b0, spacing}) ? head_gap : {1'b0, spacing}) + {5'd0, wrlat == 3'd4};/
