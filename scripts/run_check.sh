#!/usr/bin/env bash
# Run one check with its log and verdict (run_check.sh NAME LOG COMMAND...)
set -uo pipefail

name="$1"
log="$2"
shift 2
mkdir -p "$(dirname "$log")"

# Run the check
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
last="$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)"
final="$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)"

# Pass only on exit 0 with a PASS line last
# A crash or a missing verdict gets a FAIL line here, so that a check that cannot run never passes.
if [ "$status" -eq 0 ] && [ -n "$last" ] && [ "$last" = "$final" ] && [ "${last%% *}" = PASS ]; then
  exit 0
fi
if [ -z "$last" ] || [ "$last" != "$final" ]; then
  echo "FAIL $name: ended without a verdict (exit $status), see $log"
elif [ "${last%% *}" = PASS ]; then
  echo "FAIL $name: printed PASS but exited $status, see $log"
fi
exit 1
