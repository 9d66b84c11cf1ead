#!/usr/bin/env bash
# Full sign-off of both levels
set -u -o pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
logs=build/signoff_run
mkdir -p "$logs"
failed=()

# Run one step, keep its log, and print its last lines
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log in $logs/$name.log"
    failed+=("$name")
  fi
  tail -3 "$logs/$name.log"
}

# Build both levels to GDS, with the lane's views
step build make all

# Sign off the lane, then the top
step signoff-rx_lane signoff run signoff/rx_lane.toml --record -j "$THREADS"
step signoff-cxl_rx_wcb signoff run signoff/cxl_rx_wcb.toml --record -j "$THREADS"

# Run the project's own checks on the final databases
step scan-rx_lane bash scripts/scan_shift.sh rx_lane build/rx_lane/6_final.odb
step scan-cxl_rx_wcb bash scripts/scan_shift.sh cxl_rx_wcb build/cxl_rx_wcb/6_final.odb
step reset-x bash scripts/reset_x.sh
step read-latency bash scripts/read_latency.sh
step flat-timing bash scripts/flat_timing.sh
step clock-trees bash scripts/clock_tree_check.sh
step gray-pointers bash scripts/gray_skew.sh
step slvt-share openroad -no_init -no_splash -exit scripts/slvt_share.tcl
step port-buffers openroad -no_init -no_splash -exit scripts/port_buffers.tcl
step utilization openroad -no_init -no_splash -exit scripts/utilization.tcl

echo "signoff: ${#failed[@]} steps failed${failed[*]:+: ${failed[*]}}"
[[ ${#failed[@]} -eq 0 ]]
