#!/usr/bin/env bash
# ECO detailed route past pins without access point (DRT-1231)
# Runs the ECO stage on the routed lane with the top's ECO settings and the
# edits of tests/cases/eco_hold_flood.tcl, which make its detailed route stop
# with DRT-1231 on cells that the ECO did not change. The check passes when
# the stop came and the stage then routed every net and wrote its database.
# It fails when the stop did not come, since it then shows nothing.
# With --retries 0 the stage may not route again, and the check must fail.
set -u -o pipefail
cd "$(dirname "$0")/.."

retries=10
if [[ $# -eq 2 && $1 == --retries ]]; then
  retries=$2
elif [[ $# -ne 0 ]]; then
  echo "usage: $0 [--retries N]"
  exit 2
fi

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/eco_pin_access/retries_$retries
routed=build/rx_lane/5_2_route.odb
case_file=tests/cases/eco_hold_flood.tcl
for tool in openroad timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL eco_pin_access: $tool is not installed"
    exit 1
  fi
done
for file in "$routed" "$case_file"; do
  if [[ ! -f $file ]]; then
    echo "FAIL eco_pin_access: $file is missing (make route-rx_lane builds the routed lane)"
    exit 1
  fi
done

# Run the ECO stage on a copy of the routed lane, at a pinned thread count
rm -rf "$out"
mkdir -p "$out"
cp "$routed" "$out/"
log=$out/eco.log
echo "eco_pin_access: ECO of the routed lane with $case_file, $retries retries, log in $log"
ECO_EXTRA_TCL=$case_file ECO_ROUTE_RETRIES=$retries ECO_GLOBAL_ROUTE=full ECO_KEEP_WIRES=1 \
  LEVEL=rx_lane BUILD_DIR=$out SDC_FILE=constraints/rx_lane.func.sdc THREADS=4 \
  timeout 7200 openroad -no_init -no_splash -exit -threads 4 flow/lib/stage_eco.tcl > "$log" 2>&1
status=$?

stops=$(grep -c "^\[ERROR DRT-1231\]" "$log")
retried=$(grep -c "^eco: no access point on" "$log")
grep -E "^\[ERROR DRT-1231\]|^eco: no access point on|^eco: .* edits, every net routed again" "$log" | sed 's/^/  /'
if [[ $status -ne 0 ]]; then
  echo "FAIL eco_pin_access: the ECO stage exited with $status after $stops DRT-1231 stops"
  tail -3 "$log" | sed 's/^/  /'
  exit 1
fi
if [[ $stops -eq 0 ]]; then
  echo "FAIL eco_pin_access: the detailed route met no DRT-1231, so the case shows nothing"
  exit 1
fi
if [[ $retried -eq 0 ]] || ! grep -q "^eco: .* edits, every net routed again" "$log" \
    || [[ ! -f $out/5_3_eco.odb ]]; then
  echo "FAIL eco_pin_access: $stops DRT-1231 stops, $retried retries, and no routed database"
  exit 1
fi
# The router's markers are reported, not judged: the case overfills the lane
if [[ ! -f $out/reports/5_3_eco_drc.rpt ]]; then
  echo "FAIL eco_pin_access: the router wrote no marker report"
  exit 1
fi
markers=$(grep -c "violation type" "$out/reports/5_3_eco_drc.rpt")
echo "PASS eco_pin_access: $stops DRT-1231 stops, $retried routes again; every net routed, $markers router markers left"
