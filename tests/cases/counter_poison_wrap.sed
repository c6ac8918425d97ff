# ============================================================================
# counter_poison_wrap.sed    POISON_COUNT wrapping at 2^16
# ============================================================================

# The carry out of the poison adder no longer selects 0xFFFF, so the count wraps.
s/poison_count    <= poison_sum\[16\]   ? 16'hFFFF : poison_sum\[15:0\];/poison_count    <= poison_sum[15:0];/
