#!/usr/bin/env bash
# Row four-state reset simulation
set -u -o pipefail

# Read the options
# A --replace file stands in for the RTL file of the same name, so that a broken copy from tests/cases can run.
# --design names the file list, designs/noc_row.json by default (designs/noc_row_final.json for the final revision).
out=build/sim/reset
design=designs/noc_row.json
replacements=()
while [ $# -gt 0 ]; do
  case "$1" in
    --replace) replacements+=("$2"); shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --design) design="$2"; shift 2 ;;
    *) echo "reset_sim: unknown argument $1"; echo "RESET SIM FAIL"; exit 1 ;;
  esac
done

fail() {
  echo "reset_sim: $1"
  echo "RESET SIM FAIL"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$design" models/fakeregfile_64x64.sv tb/cells/clock_gate_cells.v tb/reset_tb.sv \
            "${replacements[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Collect the RTL, swapping in replacements by file name
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
files=()
while read -r file; do
  [ -f "$file" ] || fail "$file is missing"
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "reset_sim: $file replaced by $replacement"
      file="$replacement"
    fi
  done
  files+=("$file")
done <<< "$rtl"

# Compile with Icarus
mkdir -p "$out"
echo "reset_sim: compiling ${#files[@]} RTL files with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$out/reset_tb.vvp" -s reset_tb "${files[@]}" models/fakeregfile_64x64.sv \
  tb/cells/clock_gate_cells.v tb/reset_tb.sv > "$out/compile.log" 2>&1
status=$?
cat "$out/compile.log"
[ $status -eq 0 ] || fail "compilation failed"

# Simulate
echo "reset_sim: simulating"
timeout 600 vvp -n "$out/reset_tb.vvp" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulator exited with status $status"
result=$(grep -E '^reset_tb: result (PASS|FAIL)$' "$out/sim.log" | tail -1)
[ "$result" = "reset_tb: result PASS" ] || fail "the testbench did not pass"
echo "RESET SIM PASS"
