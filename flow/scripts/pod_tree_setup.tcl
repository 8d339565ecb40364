# =============================================================================
#  pod_tree_setup.tcl : clock wire estimate ahead of the trees
# =============================================================================

# The platform prices clock wires at the stock 51 ohm/um, while the trees
# are routed on M4 to M6. The M5 values give the latency that routing gives.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
