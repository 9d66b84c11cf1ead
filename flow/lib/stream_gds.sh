#!/usr/bin/env bash
# GDS stream-out
set -euo pipefail

level=$1
shift
blocks=("$@")
build=build/$level
platform=$FLOW_HOME/platforms/asap7

# List the LEFs that the DEF names, and the layouts that fill them
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
layouts=()
for tag in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
  layouts+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
for master in fakeram7_256x256 fakeregfile_64x64 fakeregfile_32x46; do
  lefs+=("$platform/lef/$master.lef")
done
for block in "${blocks[@]}"; do
  lefs+=("build/$block/views/$block.lef")
  layouts+=("build/$block/6_final.gds")
done

# Write a technology file whose LEF paths count from the DEF's folder
# KLayout reads them relative to the DEF and would otherwise drop the vias.
echo "gds $level: writing $build/klayout.lyt"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# Merge the DEF with the cell and block layouts
# The kit's SRAM views come without a layout, so only their cells may stay empty.
echo "gds $level: merging ${#layouts[@]} layouts into $build/6_final.gds"
rm -f "$build/6_final.gds"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$(basename "$(sed -n 's/^DESIGN \(.*\) ;$/\1/p' "$build/6_final.def")")" \
  -rd in_def="$build/6_final.def" -rd in_files="${layouts[*]}" -rd seal_file="" \
  -rd out_file="$build/6_final.gds" -rd tech_file="$build/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/6_final.gds"
echo "gds $level: done"
