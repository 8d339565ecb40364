# =============================================================================
#  ribble_sce_1250_eco.toml : sign-off of release 2.2's top at the 1,250 MHz grade
# =============================================================================

# Release 2.2 only, outside the build and CI since release 2.3 lays the top
# out from its RTL. It runs at commit 44cca61, with make eco-src and make eco.

# Release 2.1's final top with MARKED and REVISION laid in from its spare
# cells, in the metal and via layers alone. The patched RTL, testbench and
# model are read from the copy that make eco-src writes, and files.synth is
# the patched RTL's synthesis.
include = ["signoff/ribble_sce_1250.limits.toml", "signoff/ribble_sce_common.toml"]
design  = "designs/ribble_sce_1250_eco.json"

[vars]
results        = "build/ribble_sce/results/asap7/ribble_sce/eco"
stage          = "6_final"
synth          = "build/eco/synth/ribble_sce.v"
pod_views      = "build/ribble_pod/views"
pod_report     = "build/signoff/ribble_pod_1250/report.json"
window         = "capture"
core_period_ps = "800.0"

# -----------------------------------------------------------------------------
#  Frozen layout
# -----------------------------------------------------------------------------

# The start is release 2.1's final top of the same build, copied by make
# eco-start before the ECO round. The layers named are those that must stay
# as they are: a metal-only change of release 2.2 may alter M1 to M4 and the
# vias between them alone.
[frozen]
start  = "build/eco/start/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

# -----------------------------------------------------------------------------
#  ECO goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
