# =============================================================================
#  ribble_pod.toml : sign-off of the pod partition at the 1,062.5 MHz grade
# =============================================================================

include = ["signoff/ribble_pod.limits.toml", "signoff/ribble_pod_common.toml"]
design  = "designs/ribble_pod.json"

# Another stage or layout can be judged with -D stage=3_place or -D results=DIR,
# and the idle window with -D window=idle
[vars]
results        = "build/ribble_pod/results/asap7/ribble_pod/base"
stage          = "6_final"
window         = "capture"
core_period_ps = "941.2"
