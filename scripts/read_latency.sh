#!/usr/bin/env bash
# Read latency check
set -u -o pipefail
cd "$(dirname "$0")/.."

limit=9
if [[ $# -eq 2 && $1 == --limit ]]; then
  limit=$2
elif [[ $# -ne 0 ]]; then
  echo "usage: $0 [--limit CYCLES]"
  exit 2
fi

out=build/latency
mkdir -p "$out"

# Check the tools
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL read latency: $tool is not installed"
    exit 1
  fi
done

# Build the probe bench on the top's file list
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "FAIL read latency: design.json cannot be read"
  exit 1
}
echo "build: verilator, log in $out/build.log"
start=$SECONDS
if ! verilator --binary --timing --assert -j 3 -Wno-fatal --timescale 1ns/1ps --top-module read_latency_tb \
     -Mdir "$out/obj" sim/*.sv $rtl model/wcb_reference.sv tb/link_transmitter.sv tb/flash_model.sv \
     tb/ahb_master.sv tests/latency/read_latency_tb.sv > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "FAIL read latency: the probe bench does not build"
  exit 1
fi
echo "build: done in $((SECONDS - start)) s"

# Run each clock and skew setting
# At -5,600 ppm an empty aligned cycle is rare (9 in 240 rounds with the
# 32-entry elastic buffer, none that a read met in 120), so that run is
# twice as long, until reads meet one.
runs=(
  "+seed=1 +offset_ppm=-250 +lane_phases=1"
  "+seed=2 +offset_ppm=5600 +skew_bits=192"
  "+seed=3 +offset_ppm=-5600 +skew_bits=192 +lane_phases=1 +rounds=240"
  "+seed=4 +offset_ppm=-250 +skew_bits=100 +skp_interval=37"
)
worst=-1
worst_crc=-1
worst_composed=-1
failed=0
for index in "${!runs[@]}"; do
  log=$out/run_$index.log
  echo "run $index: ${runs[$index]} +latency_limit=$limit, log in $log"
  start=$SECONDS
  timeout 900 "$out/obj/Vread_latency_tb" ${runs[$index]} +latency_limit="$limit" 2>&1 | tee "$log" \
    | grep --line-buffered ": round " | sed 's/^/  /'
  status=${PIPESTATUS[0]}
  awk '/^read latency:/ { show = 1 } show || /LATENCY ERROR/ { print "  " $0 } /^FIGURE read_latency_composed/ { show = 0 }' \
    "$log" | head -60
  if [[ $status -eq 124 ]]; then
    echo "run $index: FAIL, timed out after 900 s"
    failed=1
    continue
  fi
  if [[ $status -ne 0 ]] || grep -q "%Error" "$log" || ! grep -q "^LATENCY PASS$" "$log"; then
    echo "run $index: FAIL (exit $status) in $((SECONDS - start)) s"
    failed=1
  else
    echo "run $index: pass in $((SECONDS - start)) s"
  fi

  # Take the run's figures, which a run that measured nothing does not give
  value=$(sed -n 's/^FIGURE read_latency_max //p' "$log")
  value_crc=$(sed -n 's/^FIGURE read_latency_crc_max //p' "$log")
  value_composed=$(sed -n 's/^FIGURE read_latency_composed //p' "$log")
  if [[ -z $value || -z $value_crc || -z $value_composed || $value -lt 0 || $value_composed -lt 0 ]]; then
    echo "run $index: FAIL, no read measured"
    failed=1
    continue
  fi
  ((value > worst)) && worst=$value
  ((value_crc > worst_crc)) && worst_crc=$value_crc
  ((value_composed > worst_composed)) && worst_composed=$value_composed
done

echo "FIGURE read_latency_max $worst"
echo "FIGURE read_latency_crc_max $worst_crc"
echo "FIGURE read_latency_composed $worst_composed"
if ((failed)); then
  echo "FAIL read latency (bound $limit cycles)"
  exit 1
fi
echo "PASS read latency: every read within $limit cycles"
