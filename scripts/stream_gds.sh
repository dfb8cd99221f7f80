#!/usr/bin/env bash
# usage: scripts/stream_gds.sh LEVEL [MACRO_LEF MACRO_GDS ...]
# Streams build/LEVEL/final.def with the kit's cell layouts and the macros' own into build/LEVEL/final.gds.
set -euo pipefail
level=$1
shift
build=build/$level
platform=$FLOW_HOME/platforms/asap7

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
layouts=()
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  layouts+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
while [[ $# -gt 0 ]]; do
  lefs+=("$1")
  [[ -n $2 ]] && layouts+=("$2")
  shift 2
done
for path in "${lefs[@]}" "${layouts[@]}" "$build/final.def"; do
  [[ -f $path ]] || { echo "stream_gds: missing $path"; exit 1; }
done

# The technology file names its LEFs relative to the DEF's folder, or the vias are lost
# with no more than a warning.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/final.lyt" --reference-dir "$build" --lef-files "${lefs[@]}"

# the kit's SRAM models have no layout
rm -f "$build/final.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$level" -rd in_def="$build/final.def" \
  -rd in_files="${layouts[*]}" -rd seal_file= -rd out_file="$build/final.gds" \
  -rd tech_file="$build/final.lyt" -rd layer_map= -r "$FLOW_HOME/util/def2stream.py" | tee "$build/report/stream.txt"
if grep -q '^\[ERROR\]' "$build/report/stream.txt" || [[ ! -s $build/final.gds ]]; then
  echo "stream_gds: errors in $build/report/stream.txt"
  exit 1
fi

# klayout stamps the library and every cell with the time of writing, so the file is written
# again without stamps and a rebuild of the same layout gives the same file
"$PYTHON_EXE" - "$build/final.gds" <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[1], options)
PYTHON
