# ============================================================================
# counter_lost_limit.sed     LOST_COUNT stopping at 0xFFFE
# ============================================================================

# The lost count takes 0xFFFE instead of 0xFFFF when its sum carries out.
s/lost_count      <= lost_sum\[16\]     ? 16'hFFFF : lost_sum\[15:0\];/lost_count      <= lost_sum[16]     ? 16'hFFFE : lost_sum[15:0];/
