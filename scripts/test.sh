#!/usr/bin/env bash
# The project's test command: function checks and coverage of both levels, the tile's flow through placement,
# early sign-off of both levels and the floorplan and scan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
  fi
  tail -n 25 "$out/$name.log"
}

# A step in the background, for checks that share no build folder with the others; its result is taken
# by finish_steps
background=()
background_step() {
  local name=$1
  shift
  echo "=== $name (in the background): $*"
  ( start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
      echo "pass  $name ($((SECONDS - start)) s)" > "$out/$name.result"
    else
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:" > "$out/$name.result"
    fi ) &
  background+=("$name")
}

finish_steps() {
  wait
  local name
  for name in "${background[@]}"; do
    cat "$out/$name.result"
    tail -n 25 "$out/$name.log"
    if grep -q "^pass" "$out/$name.result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

tile_results=build/bcu_tile/results/asap7/bcu_tile/base
top_results=build/bcu_top/results/asap7/bcu_top/base

# Function: lock, design, bench and mutants at both levels, and line and branch coverage of the frozen RTL,
# beside the flow steps
background_step tile_function signoff run signoff/bcu_tile.toml --only lock,design,bench,mutants --out "$out/tile_function"
background_step top_function signoff run signoff/bcu_top.toml --only lock,design,bench,mutants --out "$out/top_function"
background_step tile_coverage signoff run signoff/bcu_tile.toml --only coverage --out "$out/tile_coverage"
background_step top_coverage signoff run signoff/bcu_top.toml --only coverage --out "$out/top_coverage"
background_step mutant_proof scripts/mutant_proof.sh
background_step tile_mutant_proof scripts/tile_mutant_proof.sh

# Four-state simulation of the resets: no control state unknown after either reset's wait
step four_state scripts/four_state.sh

# The tile's flow through placement, with the flow's own checks of constraints, macros and supplies
step tile_place make tile-place

# Early sign-off of the placed tile and of the top's synthesized netlist
step tile_early signoff run signoff/bcu_tile.toml --early "$tile_results/3_place.odb" --out "$out/tile_early"
step tile_views make tile-place-views
step top_synth make top-synth
step top_early signoff run signoff/bcu_top.toml --early "$top_results/1_2_yosys.v" --out "$out/top_early"

# Floorplan, pin, layer and scan targets of the placed tile
step tile_floorplan openroad -python -exit flow/checks/floorplan_check.py bcu_tile "$tile_results/3_place.odb" place

finish_steps

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
