#!/usr/bin/env bash
# Checks run by CI

set -u -o pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

# Run one step, keep its log, and show the log's end when it fails
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), log in $logs/$name.log"
    tail -25 "$logs/$name.log"
  fi
}

# Run one step that must fail with a given line, as a check shown a bad input
step_fails() {
  local name=$1
  local expected=$2
  shift 2
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL $name: passed a bad input ($((SECONDS - start)) s), log in $logs/$name.log"
  elif grep -q -- "$expected" "$logs/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: refused a bad input ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: failed without '$expected', log in $logs/$name.log"
    tail -25 "$logs/$name.log"
  fi
}

# Check every tool that the steps use
tools_present() {
  local tool
  for tool in make xvfb-run iverilog python3 patch verilator yosys openroad signoff; do
    if command -v "$tool" > /dev/null; then
      echo "$tool: $(command -v "$tool")"
    else
      echo "$tool: not installed"
      return 1
    fi
  done
}
step tools tools_present

# Lint both levels
step lint bash scripts/lint.sh

# Measure read latency from the deskew pops
step read-latency bash scripts/read_latency.sh

# Check the design files and the bench on the RTL
step signoff-rx_lane signoff run signoff/rx_lane.toml --only lock,design,bench,coverage,mutants -j "$THREADS"
step signoff-cxl_rx_wcb signoff run signoff/cxl_rx_wcb.toml --only lock,design,bench,coverage,mutants -j "$THREADS"

# Show the bench's LRU case a copy of the RTL whose rank update is inverted
step_fails bench-lru-inverted "lru_victim: .*not the least recently used" \
  bash scripts/patched_bench.sh tests/cases/line_state_lru_inverted.patch lru_victim +seed=1

# Place the lane, and synthesize the top
step place-rx_lane make place-rx_lane
step synth-cxl_rx_wcb make synth-cxl_rx_wcb

# Hold each level's constraints to its limits
step early-rx_lane signoff run signoff/rx_lane.toml --early build/rx_lane/3_place.odb
# An early run times no power, so the top may read the kit's SRAM views
step early-cxl_rx_wcb signoff run signoff/cxl_rx_wcb.toml --early build/cxl_rx_wcb/1_synth.v \
  -D sram_views="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"

# Hold the placed lane to the floorplan and scan targets
step floorplan-rx_lane env LEVEL=rx_lane openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Show the floorplan check a faulty copy of the lane
make_fault() {
  IN=build/rx_lane/3_place.odb OUT=build/ci/fault.odb openroad -no_init -no_splash -exit tests/cases/floorplan_fault.tcl
}
step fault-copy make_fault
step_fails floorplan-fault "FAIL  database top routing layer" env LEVEL=rx_lane ODB=build/ci/fault.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

echo "$passed passed, $failed failed"
((failed == 0))
