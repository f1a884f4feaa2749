#!/usr/bin/env bash
set -uo pipefail

rtl_dir=${1:-rtl}
out_dir=${XCHECK_OUT:-build/reset_xcheck}
mkdir -p "$out_dir"

fail() {
  echo "RESET XCHECK FAIL $1"
  exit 1
}

# SOURCES
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
files=$(python3 - "$rtl_dir" <<'EOF'
import json, pathlib, sys
rtl_dir = pathlib.Path(sys.argv[1])
names = [pathlib.Path(name).name for name in json.load(open("design.json"))["files"]]
missing = [name for name in names if not (rtl_dir / name).is_file()]
if missing:
    sys.exit(f"missing in {rtl_dir}: {' '.join(missing)}")
print(" ".join(str(rtl_dir / name) for name in names))
EOF
) || fail "the RTL file list cannot be read"

# COMPILE
if ! iverilog -g2012 -o "$out_dir/sim.vvp" -s reset_xcheck_tb $files tb/cells/ICGx1_ASAP7_75t_L.sv \
    checks/reset_xcheck/fakeram_256x128.v checks/reset_xcheck/reset_xcheck_tb.sv > "$out_dir/build.log" 2>&1; then
  grep -v "constant selects in always_" "$out_dir/build.log" | tail -n 20
  fail "the design does not compile in Icarus"
fi

# SIMULATE
timeout 600 vvp -n "$out_dir/sim.vvp" > "$out_dir/sim.log" 2>&1
status=$?
grep -E "^(unknown|RESET XCHECK)" "$out_dir/sim.log" | head -n 20
[ $status -eq 124 ] && fail "time-out after 600 s"
[ $status -ne 0 ] && fail "vvp exited with status $status"
grep -q "RESET XCHECK FAIL" "$out_dir/sim.log" && exit 1
grep -q "^RESET XCHECK PASS" "$out_dir/sim.log" || fail "the simulation ended without a verdict"
