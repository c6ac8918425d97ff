# ============================================================================
# counter_lost_wrap.sed      LOST_COUNT wrapping at 2^16
# ============================================================================

# The carry out of the lost adder no longer selects 0xFFFF, so the count wraps.
s/lost_count      <= lost_sum\[16\]     ? 16'hFFFF : lost_sum\[15:0\];/lost_count      <= lost_sum[15:0];/
