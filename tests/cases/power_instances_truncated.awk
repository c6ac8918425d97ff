# ============================================================================
# power_instances_truncated.awk  Instance power table cut off between rows
# ============================================================================

# Prints sign-off's instance power table without its last 30,000 rows, as a
# write that stopped between two lines leaves it. The rows are in name
# order, so the cut drops the unit registers and most synthesized cells.
#   awk -f power_instances_truncated.awk instances.tsv > COPY

{
  rows[NR] = $0
}

END {
  for (row = 1; row <= NR - 30000; row++) {
    print rows[row]
  }
}
