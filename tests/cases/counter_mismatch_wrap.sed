# ============================================================================
# counter_mismatch_wrap.sed  TAG_MISMATCH_COUNT wrapping at 2^16
# ============================================================================

# The carry out of the mismatch adder no longer selects 0xFFFF, so the count wraps.
s/mismatch_count  <= mismatch_sum\[16\] ? 16'hFFFF : mismatch_sum\[15:0\];/mismatch_count  <= mismatch_sum[15:0];/
