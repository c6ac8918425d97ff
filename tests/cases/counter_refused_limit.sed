# ============================================================================
# counter_refused_limit.sed  REFUSED_COUNT stopping at 0xFFFE
# ============================================================================

# The refused count takes 0xFFFE instead of 0xFFFF when its sum carries out.
s/refused_count   <= refused_sum\[16\]  ? 16'hFFFF : refused_sum\[15:0\];/refused_count   <= refused_sum[16]  ? 16'hFFFE : refused_sum[15:0];/
