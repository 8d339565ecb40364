# =============================================================================
#  ribble_sce.toml : sign-off configuration of the top level
# =============================================================================

include = ["signoff/ribble_sce_common.toml"]
design  = "design.json"

# Another stage, layout or pod view can be judged with -D NAME=VALUE
[vars]
results   = "build/ribble_sce/results/asap7/ribble_sce/base"
stage     = "6_final"
pod_views = "build/ribble_pod/views"
window    = "capture"

[files]
synth = "$results/1_2_yosys.v"
def   = "$results/$stage.def"
gds   = "$results/6_final.gds"
