#!/usr/bin/env bash
# usage: scripts/handoff.sh [OUT]
# Copies both levels' views from their final databases to OUT (build/handoff) and reads each
# one back. Nothing of the flow runs again, and the copy fails when a stage's files are missing
# or older than the final database they should come from.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/handoff}
levels=(mpe_tile mpe)
corners=(ss tt ff)
failures=()

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# the time of a stage's stamp; it runs in a subshell, so each caller exits when it fails
stamp_time() {
  [[ -s build/$1/stamp/$2 ]] || fail "$1: stage $2 has not been built"
  stat -c %Y "build/$1/stamp/$2"
}

# what each level's stages left
for level in "${levels[@]}"; do
  build=build/$level
  final=$(stamp_time "$level" final) || exit 1
  for stage in gds views_final_ss views_final_tt views_final_ff; do
    time=$(stamp_time "$level" "$stage") || exit 1
    ((time >= final)) || fail "$level: stage $stage is older than the final stage"
  done
  scan=$(stamp_time "$level" scan) || exit 1
  scan_sim=$(stamp_time "$level" scan_sim) || exit 1
  ((scan_sim >= scan)) || fail "$level: the scan shift simulation is older than the scan stage"

  sources=("$build/final.odb" "$build/final.gds" "$build/final.v" "$build/final.spef" "$build/$level.lef"
    "$build/views_func.sdc" "$build/scan_sim/netlist.v" "$build/scan_sim/sim.log" "$build/report/scan_chains.txt"
    "constraints/$level.func.sdc" "constraints/$level.shift.sdc")
  for corner in "${corners[@]}"; do
    sources+=("$build/${level}_$corner.lib" "$build/${level}_${corner}_min.lib")
  done
  for path in "${sources[@]}"; do
    [[ -s $path ]] || fail "$level: no $path"
  done
  for path in "$build/final.gds" "$build/final.v" "$build/final.spef" "$build/$level.lef" "$build/views_func.sdc" \
    "$build"/"$level"_{ss,tt,ff}.lib "$build"/"$level"_{ss,tt,ff}_min.lib; do
    [[ ! $path -ot $build/final.odb ]] || fail "$level: $path is older than $build/final.odb"
  done
  chains=$(grep -c '^chain [0-9]* flops ' "$build/report/scan_chains.txt" || true)
  clean=$(grep -c '^chain [0-9]*: .* 0 mismatches$' "$build/scan_sim/sim.log" || true)
  grep -q '^PASS: every chain returns the pattern' "$build/scan_sim/sim.log" && ((chains > 0 && clean == chains)) ||
    fail "$level: the scan shift simulation did not pass on all $chains chains ($build/scan_sim/sim.log)"
done

# copy
rm -rf "$out"
mkdir -p "$out/check"
for level in "${levels[@]}"; do
  build=build/$level
  target=$out/$level
  mkdir -p "$target"
  cp "$build/final.gds" "$target/$level.gds"
  cp "$build/$level.lef" "$target/$level.lef"
  cp "$build/final.v" "$target/$level.v"
  cp "$build/final.spef" "$target/$level.spef"
  cp "$build/scan_sim/netlist.v" "$target/${level}_scan.v"
  cp "$build/report/scan_chains.txt" "$target/${level}_scan_chains.txt"
  cp "constraints/$level.func.sdc" "constraints/$level.shift.sdc" "$target/"
  cp "$build/views_func.sdc" "$target/${level}_views.sdc"
  for corner in "${corners[@]}"; do
    cp "$build/${level}_$corner.lib" "$build/${level}_${corner}_min.lib" "$target/"
  done
done
echo "handoff: views of mpe_tile and mpe copied to $out"

# read-back checks, each logged in OUT/check; every one runs, and any failure fails the hand-off
check() {
  local name=$1
  shift
  local log=$out/check/$name.txt
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "handoff: $name passed in $((SECONDS - start)) s"
  else
    echo "handoff: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 20 "$log" | sed 's/^/    /'
    failures+=("$name")
  fi
}

check files "$PYTHON_EXE" scripts/handoff_files.py "$out"
check lef openroad -threads 4 -python scripts/handoff_lef.py "$out"
for level in "${levels[@]}"; do
  for mode in func shift liberty; do
    check "timing_${level}_$mode" env HANDOFF_DIR="$out" HANDOFF_LEVEL="$level" HANDOFF_MODE="$mode" \
      sta -no_init -no_splash -threads 4 -exit scripts/handoff_timing.tcl
  done
done

(cd "$out" && find mpe_tile mpe -type f | sort | xargs sha256sum >SHA256SUMS)
if ((${#failures[@]})); then
  echo "handoff FAIL: ${failures[*]}"
  exit 1
fi
echo "handoff PASS: $(wc -l <"$out/SHA256SUMS") files in $out, checks in $out/check"
