#!/bin/sh
# =============================================================================
# run_top.sh : runs the top's unit bench, one run per test
# =============================================================================
#
# SIMULATOR holds the simulator's compile-and-run command (tools/README.rst).
# The pod stand-in is kept in the build folder, not in the repository.
set -e
cd "$(dirname "$0")/../.."

if [ -z "$SIMULATOR" ]; then
  echo "set SIMULATOR to the simulator's compile-and-run command" >&2
  exit 2
fi

build=build/top/unit
stub=tests/unit/ribble_pod_stub.sv
if [ ! -f "$stub" ]; then
  echo "missing pod stand-in $stub" >&2
  exit 2
fi
mkdir -p "$build"

# every top-level source, with the stand-in in place of the pod
{
  echo tb/models/asap7_cells.sv
  echo tb/models/fakeram_256x64.sv
  for file in rtl/ribble_*.sv; do
    case "$file" in
      rtl/ribble_pod*) ;;
      *) echo "$file" ;;
    esac
  done
  echo "$stub"
  echo tests/unit/top_tb.sv
} > "$build/files.f"

status=0
for test in ${TESTS:-ring commands modes trigger indices post}; do
  if $SIMULATOR -f "$build/files.f" --top top_tb --seed "${SEED:-1}" +test="$test" \
      > "$build/$test.log" 2>&1 && grep -q "^TOP UNIT $test PASS" "$build/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $build/$test.log)"
    status=1
  fi
done
exit $status
