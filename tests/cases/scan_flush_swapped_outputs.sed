# ------------------------------------------------------------------------------
# scan_flush_swapped_outputs.sed  Scan outputs 3 and 4 exchanged
# ------------------------------------------------------------------------------

# The flush must fail: both chains have the same length and polarity, but
# each carries a sequence of its own to the other's port.
s/^ *assign scan_out\[3\] = /&@/
s/^\( *assign scan_out\[\)4\] = /\13] = /
s/^\( *assign scan_out\[\)3\] = @/\14] = /
