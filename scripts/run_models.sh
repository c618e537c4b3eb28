#!/usr/bin/env bash
# Murphi model runs
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=build/model
EXPECT_ERROR=""
if [ "${1:-}" = "--expect-error" ]; then
  EXPECT_ERROR="$2"
  shift 2
fi
LIMIT_SECONDS="${LIMIT_SECONDS:-300}"
MODEL_THREADS="${MODEL_THREADS:-2}"
mkdir -p "$OUT"

# Check the tools first, since a model that cannot run is a failure
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool is not installed (Debian package rumur for rumur)"
    exit 1
  fi
done

failed=0
passed=0
for model in "$@"; do
  name="$(basename "$model" .m)"
  echo "model: $name: generating C"
  if ! rumur --threads "$MODEL_THREADS" "$model" --output "$OUT/$name.c"; then
    echo "model: $name: rumur failed"
    failed=$((failed + 1))
    continue
  fi

  # Compile without -march=native
  echo "model: $name: compiling"
  if ! cc -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread; then
    echo "model: $name: compile failed"
    failed=$((failed + 1))
    continue
  fi

  # Run within the time limit and require the checker's clean verdict
  echo "model: $name: checking (limit $LIMIT_SECONDS s)"
  status=0
  timeout "$LIMIT_SECONDS" "$OUT/$name" >"$OUT/$name.log" 2>&1 || status=$?
  tail -n 6 "$OUT/$name.log"

  # A broken model passes only when the checker reports the error that it was broken for
  if [ -n "$EXPECT_ERROR" ]; then
    reported="$(awk '/error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' "$OUT/$name.log")"
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ "$reported" = "$EXPECT_ERROR" ]; then
      echo "model: $name failed as expected: $reported ($(grep -c '^Rule ' "$OUT/$name.log") rules in the trace)"
      passed=$((passed + 1))
    else
      [ "$status" -eq 124 ] && echo "model: $name: timed out after $LIMIT_SECONDS s"
      echo "model: $name was expected to fail with '$EXPECT_ERROR' but reported '${reported:-no error}' (exit $status); see $OUT/$name.log"
      failed=$((failed + 1))
    fi
    continue
  fi

  if [ "$status" -eq 0 ] && grep -q "No error found" "$OUT/$name.log"; then
    echo "model: $name passed"
    passed=$((passed + 1))
  else
    [ "$status" -eq 124 ] && echo "model: $name: timed out after $LIMIT_SECONDS s"
    echo "model: $name FAILED (exit $status); see $OUT/$name.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
