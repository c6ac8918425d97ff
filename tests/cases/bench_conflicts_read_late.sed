# ============================================================================
# bench_conflicts_read_late.sed  Bench copy with the full-buffer read late
# ============================================================================

# The second read of each full-buffer step is offered one core cycle late, so
# it meets the last sector of the run and no sector waits behind it.
s/read_slot\[1\], tag\[1\], release_at(base, 1 + distance));/read_slot[1], tag[1], release_at(base, 2 + distance));/
