#!/bin/sh
# =============================================================================
# run_pod_front.sh : runs the pod front-end unit bench
# =============================================================================
#
# SIMULATOR holds the simulator's compile-and-run command (tools/README.rst).
cd "$(dirname "$0")/../.." || exit 1

if [ -z "$SIMULATOR" ]; then
  echo "set SIMULATOR to the simulator's compile-and-run command" >&2
  exit 2
fi

build=build/pod_front/unit
mkdir -p "$build"
cat > "$build/files.f" <<LIST
tb/models/asap7_cells.sv
rtl/ribble_sync.sv
rtl/ribble_reset_sync.sv
rtl/ribble_clock_gate.sv
rtl/ribble_clock_mux.sv
rtl/ribble_pod_capture.sv
rtl/ribble_pod_fifo_read.sv
rtl/ribble_pod_front.sv
tests/unit/pod_front_tb.sv
LIST

seed=${SEED:-1}
status=0
for test in ${TESTS:-steady stop restart reset saturate overflow}; do
  if $SIMULATOR -f "$build/files.f" --top pod_front_tb --seed "$seed" \
       +test="$test" +seed="$seed" > "$build/$test.log" 2>&1 \
     && grep -q "^BENCH PASS" "$build/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test, see $build/$test.log"
    status=1
  fi
done
exit $status
