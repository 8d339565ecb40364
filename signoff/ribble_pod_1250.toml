# =============================================================================
#  ribble_pod_1250.toml : sign-off of the pod partition at the 1,250 MHz grade
# =============================================================================

include = ["signoff/ribble_pod_1250.limits.toml", "signoff/ribble_pod_common.toml"]
design  = "designs/ribble_pod_1250.json"

# Another stage or layout can be judged with -D stage=3_place or -D results=DIR,
# and the idle window with -D window=idle
[vars]
results        = "build/ribble_pod/results/asap7/ribble_pod/base"
stage          = "6_final"
window         = "capture"
core_period_ps = "800.0"
