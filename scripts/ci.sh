#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count of passed and failed steps. The sign-off
# function checks (bench, coverage and mutants) run beside the flow, each with its own share of the cores.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out/result"
rm -f "$out"/result/*

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "passed $((SECONDS - start))" >"$out/result/$name"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" >"$out/result/$name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

lint_tile() {
  local lanes
  for lanes in 16 17 18 19 20; do
    verilator --lint-only -Wno-fatal -GLANES=$lanes --top-module mpe_tile rtl/mpe_clock_gate.sv rtl/mpe_tile*.sv || return 1
  done
}

# SIGNOFF OPEN and PARTIAL exit 0, FAIL and ERROR do not
function_checks() {
  step signoff_mpe signoff run signoff/mpe.toml --only lock,design,bench,coverage,mutants --out $out/signoff_mpe -j 6
  step signoff_mpe_tile signoff run signoff/mpe_tile.toml --only lock,design,bench,coverage,mutants --out $out/signoff_mpe_tile -j 6
}

flow_checks() {
  step flow_mpe_tile make ci-flow
  step early_mpe_tile signoff run signoff/mpe_tile.toml --early build/mpe_tile/place.odb --out $out/early_mpe_tile -j 4
  step flow_mpe make pdn-mpe MPE_TILE_ABSTRACT=early
  step early_mpe signoff run signoff/mpe.toml --early build/mpe/synth.v -D tile_views=build/mpe_tile/early --out $out/early_mpe -j 4
  step floorplan_check make check-floorplan MPE_TILE_ABSTRACT=early
}

step model_tests python3 model/test_model.py
step model_cases python3 model/gen_cases.py --check
step lint_tile lint_tile
step reset_x make reset-x
step make_order python3 tests/make/order.py

function_checks &
flow_checks &
wait

passed=$(grep -l '^passed' "$out"/result/* | wc -l)
failed=$(grep -l '^failed' "$out"/result/* | wc -l)
if [[ $((passed + failed)) -ne 12 ]]; then
  echo "ci: $((passed + failed)) of 12 steps reported a result"
  failed=$((12 - passed))
fi
echo "ci: failed steps: $(grep -l '^failed' "$out"/result/* | xargs -r -n1 basename | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
