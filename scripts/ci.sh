#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
SIGNOFF_JOBS="${SIGNOFF_JOBS:-4}"
CI_OUT=build/ci
rm -rf "$CI_OUT"
mkdir -p "$CI_OUT/status"

# Run one step with its own log, and keep its exit status
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "ci: $name started"
  "$@" >"$CI_OUT/$name.log" 2>&1
  local status=$?
  echo "$status" >"$CI_OUT/status/$name"
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "ci: $name FAILED (exit $status) in $((SECONDS - start)) s; last lines of $CI_OUT/$name.log:"
    tail -n 25 "$CI_OUT/$name.log" | sed 's/^/    /'
  fi
  return 0
}

# Check the reference model, and that the committed test cases are what its generator writes
check_cases() {
  python3 model/noc_model.py --check || return 1
  python3 model/gen_cases.py --out "$CI_OUT/cases" || return 1
  local status=0
  for file in "$CI_OUT"/cases/*; do
    if ! cmp -s "$file" "tests/cases/$(basename "$file")"; then
      echo "check_cases: tests/cases/$(basename "$file") differs from the generator's output"
      status=1
    fi
  done
  return $status
}

# Run the function checks of both levels in the background, beside the flow
function_checks() {
  step noc_row-function signoff run signoff/noc_row.toml -j "$SIGNOFF_JOBS" --only lock,design,bench,coverage,mutants \
    --out "$CI_OUT/noc_row-function"
  step router-function signoff run signoff/router.toml -j "$SIGNOFF_JOBS" --only lock,design,bench,coverage,mutants \
    --out "$CI_OUT/router-function"
}

# Run the function checks of the final revision's two configurations, from the sources with the final drop's
# patches, in the background beside the base's
final_function_checks() {
  step noc_row_final-function signoff run signoff/noc_row_final.toml -j "$SIGNOFF_JOBS" \
    --only lock,design,bench,coverage,mutants --out "$CI_OUT/noc_row_final-function"
  step router_final-function signoff run signoff/router_final.toml -j "$SIGNOFF_JOBS" \
    --only lock,design,bench,coverage,mutants --out "$CI_OUT/router_final-function"
}

# Take the final revision's router through scan stitching and synthesize its row, in the final workspace, and run
# the router's early sign-off
final_flow() {
  step final-router-flow make -C build/final/ws THREADS="$THREADS" router-scan
  step router_final-early signoff run signoff/router_final.toml -j "$THREADS" --early build/final/router/scan.odb \
    --out "$CI_OUT/router_final-early"
  step final-noc_row-synth make -C build/final/ws THREADS="$THREADS" noc_row-synth
}

# Check the stitched router and run its early sign-off, beside its detailed placement
router_checks() {
  step router-checks make THREADS="$THREADS" -o build/router/scan.odb router-checks
  step router-early signoff run signoff/router.toml -j "$THREADS" --early build/router/scan.odb \
    --out "$CI_OUT/router-early"
}

function_checks &
function_pid=$!

# Apply the final drop's patches and lay out the final workspace, once, before anything reads them
step final-source make build/final/ws/ready
final_function_checks &
final_function_pid=$!

step cases check_cases
step reset-sim make reset-sim
step final-reset-sim make final-reset-sim
step sim-selftest make THREADS="$THREADS" sim-selftest

# Take the router through global placement and scan stitching
step router-flow make THREADS="$THREADS" router-scan
router_checks &
checks_pid=$!
final_flow &
final_flow_pid=$!

# Place the router and the row for the floorplan and scan check
# The check needs the router legalized clear of its SRAM keep-outs, and the row placed with its chains stitched.
step router-place make THREADS="$THREADS" -o build/router/scan.odb router-place
step noc_row-flow make THREADS="$THREADS" -o build/router/place.odb noc_row-place
step noc_row-early signoff run signoff/noc_row.toml -j "$THREADS" --early build/noc_row/synth/noc_row.v \
  --out "$CI_OUT/noc_row-early"
step floorplan env BLOCK_DB=build/noc_row/place.odb ROUTER_DB=build/router/place.odb \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
wait "$checks_pid"

# Run the final row's early sign-off on its synthesized netlist
# The final router keeps the base router's pins, so this run reads the base router's views of its placed database.
wait "$final_flow_pid"
step noc_row_final-early signoff run signoff/noc_row_final.toml -j "$THREADS" --early build/final/noc_row/synth/noc_row.v \
  -D router_views=build/router/views --out "$CI_OUT/noc_row_final-early"
wait "$function_pid"
wait "$final_function_pid"

# Count the steps
passed=0
failed=0
for file in "$CI_OUT"/status/*; do
  if [ "$(cat "$file")" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: failed step $(basename "$file")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
