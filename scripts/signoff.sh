#!/usr/bin/env bash
# Full build and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
SIGNOFF_JOBS="${SIGNOFF_JOBS:-8}"
LOGS=build/signoff_logs
rm -rf "$LOGS"
mkdir -p "$LOGS/status"

# Read the open items that the project lists for its own steps
# A row 'step:NAME reason' in signoff/pending says that step NAME is expected to fail.
listed() {
  cat signoff/pending 2>/dev/null | grep -Eq "^step:$1[[:space:]]"
}

# Run one step with its own log, and keep its outcome
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "signoff: $name started"
  "$@" >"$LOGS/$name.log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  if [ "$status" -eq 0 ] && listed "$name"; then
    echo "signoff: $name passed in $took s, but is listed as open: remove its row"
    echo stale >"$LOGS/status/$name"
  elif [ "$status" -eq 0 ]; then
    echo "signoff: $name passed in $took s"
    echo pass >"$LOGS/status/$name"
  elif listed "$name"; then
    echo "signoff: $name failed in $took s, listed as open"
    echo open >"$LOGS/status/$name"
  else
    echo "signoff: $name FAILED (exit $status) in $took s; last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
    echo fail >"$LOGS/status/$name"
  fi
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$LOGS/$name.log" | tail -n 1 | sed 's/^/    /'
  return 0
}

# Build the base and the final revision's router to GDS, side by side
# Each build takes THREADS threads.
step router-build make THREADS="$THREADS" router &
step final-router-build make THREADS="$THREADS" final-router &
wait

# Sign the routers off while the rows are built on their final views
# A row's levels check reads its router's run, so the row's own run waits for both.
step router-signoff signoff run signoff/router.toml -j "$SIGNOFF_JOBS" &
step router_final-signoff signoff run signoff/router_final.toml -j "$SIGNOFF_JOBS" &
step noc_row-build make THREADS="$THREADS" noc_row &
step final-noc_row-build make THREADS="$THREADS" final-noc_row &
wait

# Sign the rows off while the simulations run on both revisions' final netlists and RTL
step noc_row-signoff signoff run signoff/noc_row.toml -j "$SIGNOFF_JOBS" &
step noc_row_final-signoff signoff run signoff/noc_row_final.toml -j "$SIGNOFF_JOBS" &
step reset-sim make THREADS="$THREADS" reset-sim
step final-reset-sim make THREADS="$THREADS" final-reset-sim
step scan-shift make THREADS="$THREADS" scan-shift
step final-scan-shift make THREADS="$THREADS" final-scan-shift
step sim-selftest make THREADS="$THREADS" sim-selftest
step allocation-stall make THREADS="$THREADS" allocation-stall
wait

# Run the project's own checks on the layouts and parasitics of the sign-off runs, base and final revision side by
# side, and show each one failing on its bad input
for check in utilization slvt channels skew flat-timing; do
  step checks-$check make THREADS="$THREADS" checks-$check
done &
for check in utilization slvt channels skew flat-timing; do
  step final-checks-$check make THREADS="$THREADS" final-checks-$check
done &
wait
step checks-selftest make THREADS="$THREADS" checks-selftest

# Count the outcomes
for outcome in pass open stale fail; do
  count=$(grep -lx "$outcome" "$LOGS"/status/* 2>/dev/null | wc -l)
  printf '%s %s, ' "$count" "$outcome"
done
echo "logs in $LOGS"
! grep -qxE 'fail|stale' "$LOGS"/status/*
