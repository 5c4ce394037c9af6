#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one step, log it and count it
step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/ci:   /'
  fi
}

# Show a verdict line of a sign-off run
verdict() {
  grep -h -E "^(PASS|FAIL|OPEN|SIGNOFF)" "$1" | sed 's/^/ci:   /' | tail -n 40
}

# Reference model and vectors
step model make model-test

# Lock, design, bench, coverage and mutants
step signoff-function signoff run signoff/pembina_csb.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_function"
verdict "$out/signoff-function.log"

# Bench at the other lane count and four-state power-up
step bench-lanes make bench-lanes
step powerup-xcheck make powerup-xcheck

# Flow through placement, held to the router's own checks and the floorplan targets
step flow make ci-flow

# Equivalence of the placed netlist with the RTL
step equivalence make equiv-placed

# Constraints and taps on the placed design
step signoff-early signoff run signoff/pembina_csb.toml --early build/layout/2_place.def --out "$out/signoff_early"
verdict "$out/signoff-early.log"

if [ -n "$failures" ]; then
  echo "ci: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
