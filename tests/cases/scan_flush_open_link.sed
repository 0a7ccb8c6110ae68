# ------------------------------------------------------------------------------
# scan_flush_open_link.sed  Scan input of one decoder flop tied low
# ------------------------------------------------------------------------------

# The flush must fail: the chain through this flop reaches no scan output in
# the trace, and its scan output never carries the sequence.
/^ SDF[^ ]* \\u_rs_dec_a\/stage1_data\[200\]\$_DFF_P_ /,/;$/ s/\.SI([^)]*)/.SI(1'b0)/
