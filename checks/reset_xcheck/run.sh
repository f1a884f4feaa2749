#!/usr/bin/env bash
# Usage: checks/reset_xcheck/run.sh [RTL_DIR]; compiles the RTL in Icarus with four-state models and runs the check.
set -uo pipefail
rtl_dir=${1:-rtl}
out_dir=${XCHECK_OUT:-build/reset_xcheck}
mkdir -p "$out_dir"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl_dir/#g")
if ! iverilog -g2012 -o "$out_dir/sim.vvp" -s reset_xcheck_tb $files tb/cells/ICGx1_ASAP7_75t_L.sv \
    checks/reset_xcheck/fakeram_256x128.v checks/reset_xcheck/reset_xcheck_tb.sv > "$out_dir/build.log" 2>&1; then
  cat "$out_dir/build.log"
  echo "RESET XCHECK FAIL the design does not compile in Icarus"
  exit 1
fi
timeout 600 vvp -n "$out_dir/sim.vvp" > "$out_dir/sim.log" 2>&1
grep -v "^VCD" "$out_dir/sim.log" | tail -n 8
grep -q "^RESET XCHECK PASS" "$out_dir/sim.log" && ! grep -q "RESET XCHECK FAIL" "$out_dir/sim.log"
