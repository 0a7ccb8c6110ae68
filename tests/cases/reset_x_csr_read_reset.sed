# ------------------------------------------------------------------------------
# reset_x_csr_read_reset.sed  AXI4-Lite read flop without its reset
# ------------------------------------------------------------------------------
# target: rtl/ras_csr.v

# The reset check must fail: read_held keeps its X start value, and
# axi_arready with it.
/^      read_held     <= 1'b0;$/d
