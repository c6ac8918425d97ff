# ============================================================================
# power_instances_truncated.awk  Instance power table cut off between rows
# ============================================================================

# Prints the header and the first 340,000 rows of sign-off's instance power
# table, as a write that stopped between two lines leaves it. The rows are in
# name order, so the cut drops the last of the synthesized cells and the
# repair buffers and every unit register.
#   awk -f power_instances_truncated.awk instances.tsv > COPY

NR <= 340001 {
  print
}
