#!/usr/bin/env bash
# =============================================================================
#  run_early.sh : early sign-off check of one level
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

name=${1:?usage: scripts/run_early.sh ribble_pod|ribble_sce [layout or netlist]}
results=build/$name/results/asap7/$name/base

# The latest placed layout is judged, else the synthesized netlist
layout=${2:-}
if [[ -z $layout ]]; then
    for candidate in "$results/3_place.def" "$results/3_place.odb.def" \
                     "$results/2_floorplan.odb.def" "$results/1_2_yosys.v" \
                     "build/synth/$name/$name.v"; do
        if [[ -f $candidate ]]; then
            layout=$candidate
            break
        fi
    done
fi
if [[ -z $layout ]]; then
    echo "run_early.sh: nothing is built for $name" >&2
    exit 1
fi

signoff run "signoff/$name.toml" --early "$layout" --out "build/signoff/$name.early"
