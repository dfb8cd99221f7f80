#!/usr/bin/env bash
# usage: scripts/scan_shift_sim.sh LEVEL OUT ODB CHAINS [TILE_ODB TILE_CHAINS]
# Shifts a pattern through every scan chain of the stitched netlist in ODB with the bench
# tests/scan/LEVEL_scan_tb.sv. CHAINS is the scan stage's chain report. The top is simulated
# over the tile's stitched netlist, and each compute chain's length adds the tile chain that
# it passes.
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
out=$2
odb=$3
chains=$4
tile_odb=${5:-}
tile_chains=${6:-}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# a step that fails shows the end of its own log, which the stage's log would otherwise lack
step_failed() {
  echo "scan shift: $1 failed; the end of $2:" >&2
  tail -n 30 "$2" >&2 || true
  exit 1
}
export TMPDIR=/tmp

inputs=("$odb" "$chains")
if [[ $level == mpe ]]; then
  inputs+=("$tile_odb" "$tile_chains")
fi
for path in "${inputs[@]}"; do
  if [[ ! -s $path ]]; then
    echo "scan shift: $path is missing" >&2
    exit 1
  fi
done

netlist() {
  SCAN_ODB=$1 SCAN_NETLIST=$2 openroad -threads 4 -no_init -exit scripts/scan_netlist.tcl >"$2.log" 2>&1 \
    || step_failed "the netlist of $1" "$2.log"
}

# chain report rows as: index flops tile_chain (empty outside the top's compute chains)
chain_rows() {
  awk '$1 == "chain" && $3 == "flops" {
    tile_chain = ""
    for (field = 5; field < NF; field++) {
      if ($field == "tile_chain") {
        tile_chain = $(field + 1)
      }
    }
    print $2, $4, tile_chain
  }' "$1"
}

# the flops of a report against the SDFH cells of its netlist
count_flops() {
  local listed
  local found
  listed=$(chain_rows "$1" | awk '{sum += $2} END {print sum + 0}')
  found=$(grep -c '^ *SDFH' "$2" || true)
  if (( listed == 0 || listed != found )); then
    echo "scan shift: $1 lists $listed flops, $2 has $found" >&2
    exit 1
  fi
}

netlist "$odb" "$out/netlist.v"
count_flops "$chains" "$out/netlist.v"
sources=("$out/netlist.v")
declare -A tile_length
if [[ $level == mpe ]]; then
  netlist "$tile_odb" "$out/tile_netlist.v"
  count_flops "$tile_chains" "$out/tile_netlist.v"
  while read -r index flops _; do
    tile_length[$index]=$flops
  done < <(chain_rows "$tile_chains")
  sources+=("$out/tile_netlist.v" tb/macros/*.v)
fi

plusargs=()
while read -r index flops tile_chain; do
  length=$flops
  if [[ -n $tile_chain ]]; then
    length=$((flops + ${tile_length[$tile_chain]:?no tile chain $tile_chain in $tile_chains}))
  fi
  plusargs+=("+length$index=$length")
done < <(chain_rows "$chains")

# cell models from the slow Liberty; the clock gates come from tests/scan/icg_model.v
{
  for path in "$kit"/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*; do
    echo "read_liberty -ignore_miss_func $path"
  done
  echo "write_verilog -noattr $out/cells.v"
} >"$out/cells.ys"
yosys -q -s "$out/cells.ys" >"$out/cells.log" 2>&1 || step_failed "the cell models" "$out/cells.log"

# The precompiled headers are left unused: with --hierarchical, parallel makes of the tile's
# block sometimes read one half written ("one or more PCH files were found, but they were invalid").
verilator --binary --timing --hierarchical -j 8 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS "VK_PCH_I_FAST= VK_PCH_I_SLOW=" \
  --top-module "${level}_scan_tb" --Mdir "$out/obj" -o scan_tb \
  tests/scan/scan.vlt tests/scan/scan_shift.sv "tests/scan/${level}_scan_tb.sv" tests/scan/icg_model.v "$out/cells.v" "${sources[@]}" \
  >"$out/verilator.log" 2>&1 || step_failed "verilator" "$out/verilator.log"

"$out/obj/scan_tb" "${plusargs[@]}" +verilator+seed+1 +verilator+rand+reset+2 | tee "$out/sim.log"
grep -q '^PASS: every chain returns the pattern' "$out/sim.log"

# a row for every chain of the report, each without a mismatch
passed=$(grep -c '^chain [0-9]*: .* 0 mismatches$' "$out/sim.log" || true)
if (( passed != ${#plusargs[@]} )); then
  echo "scan shift: $passed of ${#plusargs[@]} chains reported clean" >&2
  exit 1
fi
