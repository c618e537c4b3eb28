#!/usr/bin/env bash
# Self-test of the project checks on their bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

OUT="${1:-build/checks/selftest}"
OPENROAD="${OPENROAD:-openroad}"
RUN_OPENROAD="$OPENROAD -exit -no_splash -no_init -threads 1"
mkdir -p "$OUT"
caught=0
missed=0

# Run a check on a bad input and expect it to fail, with a log line matching the fault's pattern
expect_fail() {
  local name="$1" fault="$2"
  shift 2
  echo "selftest: $name"
  if scripts/run_check.sh "$name" "$OUT/$name.log" "$@" >/dev/null 2>&1; then
    echo "selftest: $name PASSED on its bad input"
    missed=$((missed + 1))
    return
  fi
  local line
  line="$(grep -E -- "$fault" "$OUT/$name.log" | tail -n 1)"
  if [ -n "$line" ]; then
    echo "selftest: $name failed as expected: $line"
    caught=$((caught + 1))
  else
    echo "selftest: $name failed for another reason: $(grep '^FAIL ' "$OUT/$name.log" | tail -n 1) (expected '$fault')"
    missed=$((missed + 1))
  fi
}

# Count a case whose inputs are missing as a miss
have_inputs() {
  local name="$1" file
  shift
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "selftest: $name not run, $file is missing"
      missed=$((missed + 1))
      return 1
    fi
  done
}

expect_fail utilization "^FAIL utilization: router 48\.50%" \
  env ROUTER_LAYOUT=tests/cases/router_over_utilized.def $RUN_OPENROAD scripts/check_utilization.tcl

expect_fail slvt "^FAIL slvt: router 40\.00% SLVT of 10 cells" \
  env SLVT_LAYOUTS="router tests/cases/router_slvt_heavy.def" $RUN_OPENROAD scripts/check_slvt.tcl

expect_fail channels "^FAIL channels: gen_router\[4\]\.u_router to gen_router\[5\]\.u_router is 8\.506 um" \
  env NOC_ROW_LAYOUT=tests/cases/noc_row_wide_channel.def CHANNEL_LEFS=tests/cases/router_outline.lef \
  $RUN_OPENROAD scripts/check_channels.tcl

expect_fail skew-router "^FAIL skew: SS router port register north_register" \
  env SKEW_LEVELS=router SKEW_CORNERS=SS ROUTER_LAYOUT=tests/cases/router_skewed_clock.v \
  ROUTER_SPEF=tests/cases/router_skewed_clock.spef CHECK_OUT="$OUT/skew_router" python3 scripts/check_skew.py

# The row cases need the signed-off databases and parasitics, and change one clock or link delay in them
at_slow_corner() {
  local path="${1//\{corner\}/SS}"
  echo "${path//\{role\}/slow}"
}
ROUTER_SPEF_SS="$(at_slow_corner "$CHECK_ROUTER_SPEF")"
ROW_SPEF_SS="$(at_slow_corner "$CHECK_NOC_ROW_SPEF")"
ROUTER_LIB_SLOW="${CHECK_ROUTER_LIB//\{role\}/slow}"
if have_inputs skew-row "$CHECK_ROUTER_LAYOUT" "$CHECK_NOC_ROW_LAYOUT" "$ROUTER_SPEF_SS" "$ROW_SPEF_SS" "$ROUTER_LIB_SLOW"; then
  expect_fail skew-row "^FAIL skew: .*SS adjacent skew [-+0-9.]+ ps between routers (4 and 5|5 and 6)" \
    env SKEW_CORNERS=SS ROUTER_LAYOUT="$CHECK_ROUTER_LAYOUT" ROUTER_SPEF="$CHECK_ROUTER_SPEF" \
    NOC_ROW_LAYOUT="$CHECK_NOC_ROW_LAYOUT" NOC_ROW_SPEF="$CHECK_NOC_ROW_SPEF" ROUTER_LIB="$CHECK_ROUTER_LIB" \
    SKEW_ROW_CASE=tests/cases/noc_row_late_router_clock.tcl CHECK_OUT="$OUT/skew_row" python3 scripts/check_skew.py
fi
if have_inputs flat_timing "$CHECK_ROUTER_NETLIST" "$CHECK_NOC_ROW_NETLIST" "$ROUTER_SPEF_SS" "$ROW_SPEF_SS"; then
  expect_fail flat_timing "^  router 3 east -> router 4 west +-[0-9.]+ .*NEGATIVE" \
    env FLAT_MODES=func FLAT_CORNERS=SS ROUTER_NETLIST="$CHECK_ROUTER_NETLIST" NOC_ROW_NETLIST="$CHECK_NOC_ROW_NETLIST" \
    ROUTER_SPEF="$CHECK_ROUTER_SPEF" NOC_ROW_SPEF="$CHECK_NOC_ROW_SPEF" FLAT_CASE=tests/cases/noc_row_slow_link.tcl \
    CHECK_OUT="$OUT/flat_timing" python3 scripts/check_flat_timing.py
fi

if [ "$missed" -eq 0 ]; then
  echo "PASS selftest: all $caught checks failed on their bad inputs"
  exit 0
fi
echo "FAIL selftest: $missed of $((caught + missed)) cases did not fail as expected"
exit 1
