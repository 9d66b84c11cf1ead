#!/usr/bin/env bash
# Four-state reset simulation
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--case FILE] [rx_lane] [cxl_rx_wcb]"
  exit 2
}

# Read the arguments
case_file=""
levels=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --case)
      [[ $# -ge 2 ]] || usage
      case_file=$2
      shift 2
      ;;
    rx_lane | cxl_rx_wcb)
      levels+=("$1")
      shift
      ;;
    *)
      usage
      ;;
  esac
done
if [[ ${#levels[@]} -eq 0 ]]; then
  levels=(rx_lane cxl_rx_wcb)
fi

out=build/scan_checks/reset_x
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell

# Take the bad case's plusargs
plusargs=()
if [[ -n $case_file ]]; then
  if [[ ! -f $case_file ]]; then
    echo "FAIL reset X: no case file $case_file"
    exit 1
  fi
  read -r -a plusargs < <(grep -v '^#' "$case_file" | tr '\n' ' ')
  echo "case $case_file: ${plusargs[*]}"
fi

# Check the tools and the kit's cell models
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL reset X: $tool is not installed"
    exit 1
  fi
done
for group in AO INVBUF OA SIMPLE SEQ; do
  if ! compgen -G "$kit_models/asap7sc7p5t_${group}_RVT_*.v" > /dev/null; then
    echo "FAIL reset X: no $group cell models in $kit_models"
    exit 1
  fi
done

# Copy the kit's RVT models once for each flavour
# The kit ships RVT models only, and the netlists also hold LVT and SLVT cells.
cells=$out/cells
rm -rf "$cells"
mkdir -p "$cells"
for file in "$kit_models"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file" .v)
  for flavour in L R SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$cells/${name}_$flavour.v"
  done
done

# Simulate one level from one source
run() {
  local level=$1
  local source=$2
  shift 2
  local name=${level}_$source
  local start=$SECONDS
  for file in "$@"; do
    if [[ ! -f $file ]]; then
      echo "$name: FAIL, $file is missing"
      return 1
    fi
  done

  echo "$name: compile, log in $out/$name.compile.log"
  if ! iverilog -g2012 -o "$out/$name.vvp" -s "${level}_reset_x_tb" "tests/reset_x/${level}_reset_x_tb.sv" "$@" \
       > "$out/$name.compile.log" 2>&1; then
    grep -m 10 -i "error" "$out/$name.compile.log"
    echo "$name: FAIL, the bench does not compile"
    return 1
  fi

  echo "$name: simulate, log in $out/$name.log"
  timeout 1200 vvp -n "$out/$name.vvp" "${plusargs[@]}" 2>&1 | tee "$out/$name.log" | awk 'NR <= 40 { print "  " $0 }'
  local status=${PIPESTATUS[0]}
  local seconds=$((SECONDS - start))
  if [[ $status -eq 124 ]]; then
    echo "$name: FAIL, timed out after 1200 s"
    return 1
  fi
  if [[ $status -ne 0 ]] || grep -q -i "vvp error\|internal error\|^error" "$out/$name.log" \
     || [[ $(tail -n 2 "$out/$name.log" | grep -c "^RESET X PASS$") -ne 1 ]]; then
    echo "$name: FAIL (exit $status) in $seconds s"
    return 1
  fi
  echo "$name: pass in $seconds s"
}

# Run each level
# Icarus reads the lane's RTL but not the top's, so the top runs on the
# synthesized netlists of both levels.
failed=0
runs=0
lane_rtl=(rtl/common/*.sv rtl/lane/*.sv)
for level in "${levels[@]}"; do
  if [[ $level == rx_lane ]]; then
    runs=$((runs + 1))
    run rx_lane rtl "${lane_rtl[@]}" || failed=$((failed + 1))
    runs=$((runs + 1))
    run rx_lane netlist build/rx_lane/1_synth.v "$cells"/*.v || failed=$((failed + 1))
  else
    runs=$((runs + 1))
    run cxl_rx_wcb netlist build/cxl_rx_wcb/1_synth.v build/rx_lane/1_synth.v sim/*.sv "$cells"/*.v \
      || failed=$((failed + 1))
  fi
done

# Summarize
echo "reset X: $((runs - failed)) of $runs runs passed"
if [[ $failed -ne 0 ]]; then
  echo "FAIL reset X"
  exit 1
fi
echo "PASS reset X"
