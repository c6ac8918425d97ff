# ============================================================================
# counter_mismatch_limit.sed TAG_MISMATCH_COUNT stopping at 0xFFFE
# ============================================================================

# The mismatch count takes 0xFFFE instead of 0xFFFF when its sum carries out.
s/mismatch_count  <= mismatch_sum\[16\] ? 16'hFFFF : mismatch_sum\[15:0\];/mismatch_count  <= mismatch_sum[16] ? 16'hFFFE : mismatch_sum[15:0];/
