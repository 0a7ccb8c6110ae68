# ------------------------------------------------------------------------------
# reset_x_host_skid_reset.sed  Mesh skid register without its reset
# ------------------------------------------------------------------------------
# target: rtl/ras_host.v

# The reset check must fail: the skid valid bit stays X, and mesh_cmd_ready
# with it.
/^      skid_valid_q <= 1'b0;$/d
