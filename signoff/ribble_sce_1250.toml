# =============================================================================
#  ribble_sce_1250.toml : sign-off of the top level at the 1,250 MHz grade
# =============================================================================

include = ["signoff/ribble_sce_1250.limits.toml", "signoff/ribble_sce_common.toml"]
design  = "designs/ribble_sce_1250.json"

# Another stage, layout or pod view can be judged with -D NAME=VALUE
[vars]
results        = "build/ribble_sce/results/asap7/ribble_sce/base"
stage          = "6_final"
synth          = "build/ribble_sce/results/asap7/ribble_sce/base/1_2_yosys.v"
pod_views      = "build/ribble_pod/views"
pod_report     = "build/signoff/ribble_pod_1250/report.json"
window         = "capture"
core_period_ps = "800.0"
