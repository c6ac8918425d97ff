# ============================================================================
# counter_poison_limit.sed   POISON_COUNT stopping at 0xFFFE
# ============================================================================

# The poison count takes 0xFFFE instead of 0xFFFF when its sum carries out.
s/poison_count    <= poison_sum\[16\]   ? 16'hFFFF : poison_sum\[15:0\];/poison_count    <= poison_sum[16]   ? 16'hFFFE : poison_sum[15:0];/
