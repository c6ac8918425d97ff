# ============================================================================
# cdc_fifo_gray_from_zero.sed  FIFO copy on the first Gray codes
# ============================================================================

# The pointers count through the first 2 x DEPTH codes of the reflected Gray
# code, so at depth 5 or 6 the wrap changes three bits.
s/OFFSET = 5'(8 - DEPTH);/OFFSET = 5'(0);/
