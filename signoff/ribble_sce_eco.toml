# =============================================================================
#  ribble_sce_eco.toml : sign-off configuration of the ECO'd top
# =============================================================================

# Release 1.2: release 1.1's routed top with the forced-trigger command laid
# in by an ECO. The patched RTL, testbench and model are read from the copy
# that make eco-src writes, and files.synth is the patched RTL's synthesis.
include = ["signoff/ribble_sce_common.toml"]
design  = "designs/ribble_sce_eco.json"

[vars]
results   = "build/ribble_sce/results/asap7/ribble_sce/eco"
pod_views = "build/ribble_pod/views"
window    = "capture"

[files]
synth = "build/eco/synth/ribble_sce.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
#  Frozen layout
# -----------------------------------------------------------------------------

# The start is release 1.1's routed top of the same build, copied before the
# ECO round. Only the gates of the old next-state cones of the four pending
# registers may go, since nothing reads them once the new cones drive those
# registers.
[frozen]
start  = "build/eco/start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_28481_",
  "_28482_",
  "_28483_",
  "_28489_",
  "_28490_",
  "_28491_",
  "_28496_",
  "_28497_",
  "_28498_",
  "_28503_",
  "_28504_",
  "_28505_",
]
reason = "gates of the old next-state cones of g_acquisition[0..3].u_acquisition.pending, dead once the new cones drive those registers"

# -----------------------------------------------------------------------------
#  ECO goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
