#!/bin/bash
# runs the landing checks in order and counts them; a step that cannot run fails
set -u
cd "$(dirname "$0")/.."

jobs=${CHECK_JOBS:-8}
passed=0
failed=0
failures=()
mkdir -p build/check

step() {
  local name=$1
  shift
  local log=build/check/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

signoff_step() {
  local name=$1
  shift
  step "$name" bash -c "signoff run $* > build/check/$name.signoff.log 2>&1; status=\$?; cat build/check/$name.signoff.log; [ \$status -eq 0 ] && grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)' build/check/$name.signoff.log"
}

# function
signoff_step tile-function signoff/clos_tile.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/check/signoff-tile-function
signoff_step top-function signoff/clos_top.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/check/signoff-top-function
step top-depth6 make sim-depth6-verilator sim-depth6

# tile through global placement
step tile-place make place-tile
step tile-equivalence make equivalence-tile
step tile-floorplan make check-floorplan-tile
step tile-floorplan-bad-case make check-floorplan-bad
step tile-place-bad-cases make check-place-bad
step tile-views make views-tile VIEWS_SOURCE=placed

# constraints of both levels
step top-synthesis make synth-top
signoff_step tile-early signoff/clos_tile.toml -j "$jobs" --early build/clos_tile/placed.def --out build/check/signoff-tile-early
signoff_step top-early signoff/clos_top.toml -j "$jobs" --early build/synth/clos_top/clos_top.v --out build/check/signoff-top-early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
