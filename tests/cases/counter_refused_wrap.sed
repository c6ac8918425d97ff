# ============================================================================
# counter_refused_wrap.sed   REFUSED_COUNT wrapping at 2^16
# ============================================================================

# The carry out of the refused adder no longer selects 0xFFFF, so the count wraps.
s/refused_count   <= refused_sum\[16\]  ? 16'hFFFF : refused_sum\[15:0\];/refused_count   <= refused_sum[15:0];/
