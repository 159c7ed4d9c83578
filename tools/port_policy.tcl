# ============================================================================
# port_policy.tcl : every port keeps a buffer of its own
# ============================================================================

# The specification wants a buffer between each port and the block's logic,
# and sign-off checks it (port_buffers). With the weak xp cells free, the
# port buffers are HB1xp67 delay cells, and on route-rel13 the timing-driven
# global placement took out the one behind ras_ready, so that the port
# reached an AO21x2 directly. Set before every stage that places or repairs.
set_opt_config -keep_port_buffers 1
