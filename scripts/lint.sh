#!/usr/bin/env bash
# Lint of both levels
set -euo pipefail
cd "$(dirname "$0")/.."

# Read each level's file list from its design file
files() {
  python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1"
}

# Lint each level with every warning as an error
for level in rx_lane:designs/rx_lane.json cxl_rx_wcb:design.json; do
  top=${level%%:*}
  echo "lint $top"
  verilator --lint-only -Wall --top-module "$top" scripts/lint.vlt sim/*.sv $(files "${level#*:}")
  echo "lint $top: clean"
done
