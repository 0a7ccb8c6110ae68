# ------------------------------------------------------------------------------
# scan_flush_falling_edge.sed  One flop swapped for its falling-edge twin
# ------------------------------------------------------------------------------

# The flush must fail: the trace counts the SDFL flop as a stage, but it
# shifts on the falling edge and adds no cycle, so the sequence comes out one
# cycle early.
s/^ SDFH\(x[0-9]_ASAP7_75t_[A-Z]* \\u_host\/skid_wdata_q\[343\]\$_DFF_P_ \)/ SDFL\1/
