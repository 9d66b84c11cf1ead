#!/usr/bin/env bash
# Flat timing of both levels
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--check flat_timing|clock_tree_check|gray_skew] [--mode 'func shift'] [--corner 'SS FF']"
  echo "       [--level flat|lane] [--case FILE]"
  echo "environment: TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SRAM_VIEWS OUT THREADS ALLOW_NO_SPEF=1"
  exit 2
}

check=flat_timing
modes="func shift"
corners="SS FF"
level=flat
case_file=""
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || usage
  case $1 in
    --check) check=$2 ;;
    --mode) modes=$2 ;;
    --corner) corners=$2 ;;
    --level) level=$2 ;;
    --case) case_file=$2 ;;
    *) usage ;;
  esac
  shift 2
done

export OUT=${OUT:-build/checks}
export THREADS=${THREADS:-4}
mkdir -p "$OUT"

# Check the tools and the check's own script
for tool in sta timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $check: $tool is not installed"
    exit 1
  fi
done
if [[ $check != flat_timing && ! -f scripts/$check.tcl ]]; then
  echo "FAIL $check: scripts/$check.tcl is missing"
  exit 1
fi

# Run one sta session for each mode and corner, one corner loaded in each
failed=0
figures=()
for mode in $modes; do
  for corner in $corners; do
    log=$OUT/${check}_${level}_${mode}_$corner.log
    echo "$check $level $mode $corner: sta, log in $log"
    start=$SECONDS
    FLAT_CHECK=$check FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CASE=$case_file \
      timeout 3600 sta -no_init -exit scripts/flat_timing.tcl 2>&1 | tee "$log" \
      | grep --line-buffered -v -E "^(FIGURE|Warning 1212)|^OpenSTA|^License|^This |^under |copying|^$" | sed -u 's/^/  /'
    status=${PIPESTATUS[0]}
    mapfile -t found < <(grep "^FIGURE" "$log")
    figures+=("${found[@]}")
    if [[ $status -eq 124 ]]; then
      echo "$check $level $mode $corner: FAIL, timed out after 3600 s"
      failed=1
    elif [[ $status -ne 0 ]] || ! grep -q "^PASS $check" "$log"; then
      echo "$check $level $mode $corner: FAIL (exit $status) in $((SECONDS - start)) s"
      failed=1
    else
      echo "$check $level $mode $corner: pass in $((SECONDS - start)) s"
    fi
  done
done

# Give the figures together
for figure in "${figures[@]}"; do
  echo "$figure"
done
if [[ ${ALLOW_NO_SPEF:-0} == 1 ]]; then
  echo "note: read without parasitics, so these figures are no sign-off figures"
fi
if ((failed)); then
  echo "FAIL $check ($level; modes $modes; corners $corners)"
  exit 1
fi
echo "PASS $check ($level; modes $modes; corners $corners)"
