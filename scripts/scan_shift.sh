#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--break FILE] [--simulator verilator|icarus] LEVEL DATABASE [LANE_DATABASE]"
  exit 2
}

# Read the arguments
break_script=""
simulator=verilator
positional=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --break)
      [[ $# -ge 2 ]] || usage
      break_script=$2
      shift 2
      ;;
    --simulator)
      [[ $# -ge 2 ]] || usage
      simulator=$2
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      positional+=("$1")
      shift
      ;;
  esac
done
[[ ${#positional[@]} -ge 2 && ${#positional[@]} -le 3 ]] || usage
level=${positional[0]}
database=${positional[1]}
[[ $level == rx_lane || $level == cxl_rx_wcb ]] || usage
[[ $simulator == verilator || $simulator == icarus ]] || usage

# Take the lane's database of the same stage unless one is given
lane_database=""
if [[ $level == cxl_rx_wcb ]]; then
  lane_database=${positional[2]:-build/rx_lane/$(basename "$database")}
fi

out=build/scan_checks/$level
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
start=$SECONDS

fail() {
  echo "FAIL scan shift $level: $1"
  exit 1
}

# Check the tools and the inputs
tools=(openroad python3 timeout)
if [[ $simulator == verilator ]]; then
  tools+=(verilator)
else
  tools+=(iverilog vvp)
fi
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
inputs=("$database")
if [[ $level == cxl_rx_wcb ]]; then
  inputs+=("$lane_database" build/rx_lane/views/rx_lane.lef)
fi
if [[ -n $break_script ]]; then
  inputs+=("$break_script")
fi
for file in "${inputs[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done

# Write the netlists from the databases
# The level's netlist also gets a broken copy when a break script is given.
write_netlist() {
  local netlist_level=$1
  local netlist_database=$2
  local broken=$3
  echo "netlist: $netlist_level from $netlist_database, log in $out/$netlist_level.netlist.log"
  if ! LEVEL=$netlist_level DATABASE=$netlist_database NETLIST=$out/$netlist_level.v BREAK_SCRIPT=$broken \
       timeout 600 openroad -no_init -no_splash -exit -threads 1 tests/scan/write_netlist.tcl \
       > "$out/$netlist_level.netlist.log" 2>&1; then
    tail -5 "$out/$netlist_level.netlist.log"
    fail "no netlist from $netlist_database"
  fi
  grep "^break:" "$out/$netlist_level.netlist.log"
}
write_netlist "$level" "$database" "$break_script"
netlists=("$out/$level.v")
if [[ $level == cxl_rx_wcb ]]; then
  write_netlist rx_lane "$lane_database" ""
  netlists+=("$out/rx_lane.v")
fi

# Trace every chain from its scan_in port
echo "trace: chains from each scan_in port"
trace_args=()
for netlist in "${netlists[@]}"; do
  trace_args+=(--netlist "$netlist")
done
python3 tests/scan/trace_chains.py "${trace_args[@]}" --top "$level" --json "$out/chains.json" \
  | tee "$out/trace.log" | sed 's/^/  /'
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "the chains do not trace"
longest=$(python3 -c "import json, sys; r = json.load(open(sys.argv[1])); \
print(max(c['length'] for c in r['modules'][r['top']]['chains'].values()))" "$out/chains.json") \
  || fail "no chain found"

# Shift a pattern longer than the longest chain, then flush it
pattern=$((longest + 100))
cycles=$((pattern + longest))

# Make the run-time copies of the kit's cell models
python3 tests/scan/cell_models.py --kit "$kit_models" --out "$out/cells_$simulator" --simulator "$simulator" \
  || fail "no cell models"

# Simulate the level's netlist, or its broken copy
sources=()
if [[ -n $break_script ]]; then
  sources+=("$out/$level.v.broken")
else
  sources+=("$out/$level.v")
fi
if [[ $level == cxl_rx_wcb ]]; then
  sources+=("$out/rx_lane.v" sim/*.sv)
fi
sources+=("$out/cells_$simulator"/*.v)
bench=tests/scan/${level}_scan_shift_tb.sv
echo "simulate: $simulator, ${cycles} scan_clk cycles, log in $out/sim.log"
build_start=$SECONDS
if [[ $simulator == verilator ]]; then
  rm -rf "$out/obj"
  if ! timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --timescale 1ns/1ps --top-module "${level}_scan_shift_tb" -Mdir "$out/obj" "$bench" "${sources[@]}" \
       > "$out/build.log" 2>&1; then
    grep -m 10 "%Error" "$out/build.log"
    fail "the bench does not build, log in $out/build.log"
  fi
  run=("$out/obj/V${level}_scan_shift_tb")
else
  if ! timeout 3600 iverilog -g2012 -o "$out/shift.vvp" -s "${level}_scan_shift_tb" "$bench" "${sources[@]}" \
       > "$out/build.log" 2>&1; then
    grep -m 10 -i "error" "$out/build.log"
    fail "the bench does not build, log in $out/build.log"
  fi
  run=(vvp -n "$out/shift.vvp")
fi
echo "simulate: built in $((SECONDS - build_start)) s"
run_start=$SECONDS
rm -f "$out/dump.txt"
timeout 7200 "${run[@]}" +cycles="$cycles" +dump="$out/dump.txt" 2>&1 | tee "$out/sim.log" | sed 's/^/  /'
status=${PIPESTATUS[0]}
[[ $status -ne 124 ]] || fail "the simulation timed out"
[[ $status -eq 0 ]] || fail "the simulation stopped with exit $status"
grep -q "shift done" "$out/sim.log" || fail "the simulation did not finish"
echo "simulate: ran in $((SECONDS - run_start)) s"

# Compare each chain's output with its input
python3 tests/scan/check_shift.py --chains "$out/chains.json" --dump "$out/dump.txt" --pattern "$pattern" \
  | tee "$out/check.log"
status=${PIPESTATUS[0]}
echo "scan shift $level: $((SECONDS - start)) s in all"
if [[ $status -ne 0 ]]; then
  fail "see $out/check.log"
fi
echo "PASS scan shift $level"
