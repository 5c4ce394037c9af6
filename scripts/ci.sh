#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# Threads of each lane
# Two lanes run side by side on the 15 cores. The layout steps of the flow lane are pinned at 8
# threads so that a layout repeats exactly, which leaves 7 for the sign-off function checks. The
# simulator runs after them in the same lane take 4 each.
function_jobs=7
early_jobs=8

# Run one step, log it and keep its result for the count
step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  local report
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$out/$name.status"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "fail $((SECONDS - start))" > "$out/$name.status"
    report="ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"$'\n'
    report+=$(tail -n 25 "$log" | sed 's/^/ci:   /')
    echo "$report"
  fi
}

# Show the verdict lines of a sign-off run
verdict() {
  grep -h -E "^(PASS|FAIL|OPEN|SIGNOFF)" "$1" | sed 's/^/ci:   /' | tail -n 40
}

# Sign-off function checks, then the bench at 6 lanes and the four-state power-up run, then the
# function checks and the power-up run of releases 1.1 and 2.3 on their patched sources
function_lane() {
  step signoff-function signoff run signoff/pembina_csb.toml --only lock,design,bench,coverage,mutants \
    -j "$function_jobs" --out "$out/signoff_function"
  verdict "$out/signoff-function.log"
  step bench-lanes make bench-lanes
  step powerup-xcheck make powerup-xcheck
  step eco-function make eco-function ECO_FUNCTION_JOBS="$function_jobs" ECO_FUNCTION_OUT="$out/signoff_eco_function"
  verdict "$out/eco-function.log"
  step metal-function make metal-function METAL_FUNCTION_JOBS="$function_jobs" \
    METAL_FUNCTION_OUT="$out/signoff_metal_function"
  verdict "$out/metal-function.log"
}

# Reference model, flow through placement, equivalence and the early sign-off on the placed design,
# then the same three for the 1.2 GHz grade and for release 2.1
flow_lane() {
  step model make model-test
  step flow make ci-flow
  step equivalence make equiv-placed
  step signoff-early signoff run signoff/pembina_csb.toml --early build/layout/2_place.def \
    -j "$early_jobs" --out "$out/signoff_early"
  verdict "$out/signoff-early.log"
  step grade-flow make grade-ci-flow

  # Skip the router checks that grade-flow has just made
  step grade-early make grade-early -o grade-ci-flow GRADE2_EARLY_JOBS="$early_jobs" \
    GRADE2_EARLY_OUT="$out/signoff_grade_early"
  verdict "$out/grade-early.log"
  step grade-equivalence make grade-equiv-placed
  step lp-flow make lp-ci-flow
  step lp-early make lp-early -o lp-ci-flow LP_EARLY_JOBS="$early_jobs" LP_EARLY_OUT="$out/signoff_lp_early"
  verdict "$out/lp-early.log"
  step lp-equivalence make lp-equiv-placed
}

function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait "$function_pid" "$flow_pid"

# Count every step, and a step that left no result as failed
passed=0
failed=0
failures=""
echo "ci: step times (s)"
for name in model signoff-function bench-lanes powerup-xcheck eco-function metal-function flow equivalence signoff-early \
  grade-flow grade-early grade-equivalence lp-flow lp-early lp-equivalence; do
  result="missing 0"
  [ -f "$out/$name.status" ] && result=$(cat "$out/$name.status")
  printf 'ci:   %-18s %-8s %6s\n' "$name" ${result}
  if [ "${result%% *}" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
echo "ci: wall time $SECONDS s"
if [ -n "$failures" ]; then
  echo "ci: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
