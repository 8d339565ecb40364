#!/usr/bin/env bash
# =============================================================================
# run_pod_core.sh : build and run the pod core unit bench
# =============================================================================
#
# Usage: tests/unit/run_pod_core.sh [SEED]
# SIMULATOR holds the simulator's compile-and-run command (tools/README.rst).
# Without it the bench is built and run in Verilator.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
work=$root/build/pod_core/unit
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

cat > "$work/pod_core.f" <<LIST
$root/tb/models/asap7_cells.sv
$root/rtl/ribble_clock_gate.sv
$root/rtl/ribble_clock_mux.sv
$root/rtl/ribble_sync.sv
$root/rtl/ribble_reset_sync.sv
$root/rtl/ribble_pod_capture.sv
$root/rtl/ribble_pod_fifo_read.sv
$root/rtl/ribble_pod_front.sv
$root/rtl/ribble_pod_config.sv
$root/rtl/ribble_pod_terms.sv
$root/rtl/ribble_pod_qualifier.sv
$root/rtl/ribble_pod_writebus.sv
$root/rtl/ribble_pod.sv
$root/tests/unit/pod_core_tb.sv
LIST

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

cd "$work"
log=$work/pod_core_seed$seed.log

if [[ -n "${SIMULATOR:-}" ]]; then
  timeout 60 $SIMULATOR --timescale 1ns/1ps -f pod_core.f --top pod_core_tb --seed "$seed" "+seed=$seed" 2>&1 | tee "$log"
else
  verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module pod_core_tb -f pod_core.f -Mdir obj_dir > build.log 2>&1 \
    || { cat build.log; exit 1; }
  timeout 60 obj_dir/Vpod_core_tb "+seed=$seed" 2>&1 | tee "$log"
fi

grep -q "pod_core_tb: PASS" "$log"
