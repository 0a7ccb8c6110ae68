# ------------------------------------------------------------------------------
# reset_x_csr_awready_gate.sed  axi_awready not gated by the resets
# ------------------------------------------------------------------------------
# target: rtl/ras_csr.v

# The reset check must fail: axi_awready rises while both resets are asserted.
s/assign axi_awready = aw_ready_state && axi_live;/assign axi_awready = aw_ready_state;/
