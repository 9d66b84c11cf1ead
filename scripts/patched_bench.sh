#!/usr/bin/env bash
# Bench run on a patched copy of the RTL
set -u -o pipefail
cd "$(dirname "$0")/.."

if [[ $# -lt 2 ]]; then
  echo "usage: $0 PATCH TEST [PLUSARG...]"
  exit 2
fi
patch_file=$1
test_name=$2
shift 2
name=$(basename "$patch_file" .patch)
out=build/patched_bench/$name
mkdir -p "$out"

# Check the tools and the patch
for tool in verilator python3 patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL patched bench: $tool is not installed"
    exit 1
  fi
done
if [[ ! -f $patch_file ]]; then
  echo "FAIL patched bench: no patch $patch_file"
  exit 1
fi

# Copy the RTL and apply the patch
tree=$out/tree
rm -rf "$tree"
mkdir -p "$tree"
cp -r rtl "$tree/rtl"
echo "patch: $patch_file"
if ! patch -d "$tree" -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < "$patch_file"; then
  echo "FAIL patched bench: $patch_file does not apply to rtl/"
  exit 1
fi

# Take the file lists of the bench
lists=$(python3 -c "
import json
design = json.load(open('design.json'))
print(' '.join('$tree/' + name if name.startswith('rtl/') else name for name in design['files']))
print(' '.join(design['bench']['files']))
print(design['bench']['top'])") || {
  echo "FAIL patched bench: design.json cannot be read"
  exit 1
}
{
  read -r rtl_files
  read -r bench_files
  read -r top
} <<< "$lists"

# Build the bench on the copy
# The bench's main evaluation function is one C++ file of about 40 MB, which
# takes the better part of an hour at the default -Os, so it is built at -O0.
echo "build: verilator, log in $out/build.log"
start=$SECONDS
rm -rf "$out/obj"
if ! verilator --binary --timing --assert -j "${THREADS:-4}" -Wno-fatal --timescale 1ns/1ps --top-module "$top" \
     --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     -Mdir "$out/obj" sim/*.sv $rtl_files $bench_files > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "FAIL patched bench: the bench does not build"
  exit 1
fi
echo "build: done in $((SECONDS - start)) s"

# Run the test
log=$out/run.log
echo "run: +test=$test_name $*, log in $log"
start=$SECONDS
timeout 900 "$out/obj/V$top" +test="$test_name" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [[ $status -eq 124 ]]; then
  echo "FAIL patched bench: timed out after 900 s"
  exit 1
fi
if [[ $status -ne 0 ]] || grep -q "%Error\|BENCH FAIL" "$log" || ! grep -q "^BENCH PASS$" "$log"; then
  echo "FAIL patched bench: $test_name fails on $patch_file (exit $status) in $((SECONDS - start)) s"
  exit 1
fi
echo "PASS patched bench: $test_name passes on $patch_file in $((SECONDS - start)) s"
