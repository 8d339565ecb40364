# =============================================================================
#  ribble_sce.toml : sign-off of the top level at the 1,062.5 MHz grade
# =============================================================================

include = ["signoff/ribble_sce.limits.toml", "signoff/ribble_sce_common.toml"]
design  = "design.json"

# Another stage, layout or pod view can be judged with -D NAME=VALUE
[vars]
results        = "build/ribble_sce/results/asap7/ribble_sce/base"
stage          = "6_final"
synth          = "build/ribble_sce/results/asap7/ribble_sce/base/1_2_yosys.v"
pod_views      = "build/ribble_pod/views"
pod_report     = "build/signoff/ribble_pod/report.json"
window         = "capture"
core_period_ps = "941.2"
