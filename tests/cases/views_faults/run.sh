#!/usr/bin/env bash
set -euo pipefail

views=${1:?usage: run.sh VIEWS_DIR BOUNDARY_REPORT WORK_DIR}
boundary=${2:?usage: run.sh VIEWS_DIR BOUNDARY_REPORT WORK_DIR}
work=${3:?usage: run.sh VIEWS_DIR BOUNDARY_REPORT WORK_DIR}
check=$(cd "$(dirname "$0")/../../../checks/views" && pwd)/run.sh
failed=0

# Each fault is a copy of the views with one file changed, and the check
# must fail on it with the named item.
expect_fail() {
  local name=$1 item=$2
  if bash "$check" "$work/$name" "$boundary" "$work/$name.run" > "$work/$name.log" 2>&1; then
    echo "FAIL views fault $name: the check passed"
    failed=1
  elif grep -q "^FAIL $item:" "$work/$name.log"; then
    echo "PASS views fault $name: $(grep -m1 "^FAIL $item:" "$work/$name.log")"
  else
    echo "FAIL views fault $name: the check failed, but not on $item"
    failed=1
  fi
}

copy_views() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  for file in "$views"/*; do
    ln -s "$(readlink -f "$file")" "$work/$1/"
  done
}

# PIN MISSING FROM THE ABSTRACT
copy_views lef_pin
rm "$work/lef_pin/rosefish_cre.lef"
python3 - "$views/rosefish_cre.lef" "$work/lef_pin/rosefish_cre.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"  PIN s_axis_tlast\n.*?  END s_axis_tlast\n", "", text, flags=re.S)
assert count == 1, "no pin s_axis_tlast in the abstract"
open(sys.argv[2], "w").write(text)
PY
expect_fail lef_pin lef_pins

# INPUT BUDGET CHANGED IN THE WRITTEN CONSTRAINTS
copy_views sdc_budget
rm "$work/sdc_budget/rosefish_cre_func_SS.sdc"
python3 - "$views/rosefish_cre_func_SS.sdc" "$work/sdc_budget/rosefish_cre_func_SS.sdc" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(set_input_delay )360(\.0+)?( .*-max .*s_axis_tuser)", r"\g<1>900\3", text)
assert count > 0, "no s_axis_tuser input delay of 360 in the constraints"
open(sys.argv[2], "w").write(text)
PY
expect_fail sdc_budget func_SS_setup

# SHIFT CONSTRAINTS OF RELEASE 1.0
# Release 1.0 held scan_en high on the port, which also holds the clock
# gates' SE pins and leaves the registers behind them without a clock.
copy_views shift_port_case
rm "$work/shift_port_case/rosefish_cre_shift_SS.sdc"
python3 - "$views/rosefish_cre_shift_SS.sdc" "$work/shift_port_case/rosefish_cre_shift_SS.sdc" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
kept = [line for line in lines if not line.startswith("set_case_analysis 1 ")]
assert len(kept) < len(lines), "no case analysis on the scan enables in the shift constraints"
kept.append("set_case_analysis 1 [get_ports {scan_en}]")
open(sys.argv[2], "w").write("\n".join(kept) + "\n")
PY
expect_fail shift_port_case shift_SS_stages

# SHIFT CONSTRAINTS WITHOUT THE RING GATES' EXCEPTION
# Without it, scan_en reaches the ring node's clock gates as a crossing that
# starts at its 4 ns port budget, against the crossings' bound of 909 ps.
copy_views shift_ring_gates
rm "$work/shift_ring_gates/rosefish_cre_shift_SS.sdc"
python3 - "$views/rosefish_cre_shift_SS.sdc" "$work/shift_ring_gates/rosefish_cre_shift_SS.sdc" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
kept = [line for line in lines if not line.startswith("set_disable_timing")]
assert len(kept) < len(lines), "no set_disable_timing in the shift constraints"
open(sys.argv[2], "w").write("\n".join(kept) + "\n")
PY
expect_fail shift_ring_gates shift_SS_slack

# SHIFT CONSTRAINTS OF RELEASE 1.2
# Release 1.2 disabled SE against CLK on every clock gate of the ring node,
# the table gate on clk included, so scan_en was untimed there.
copy_views shift_table_gate
rm "$work/shift_table_gate/rosefish_cre_shift_SS.sdc"
python3 - "$views/rosefish_cre_shift_SS.sdc" "$work/shift_table_gate/rosefish_cre_shift_SS.sdc" <<'PY'
import sys
text = open(sys.argv[1]).read()
assert "u_table_gate" not in text, "the shift constraints already name the table gate"
text += "set_disable_timing -from CLK -to SE [get_cells {u_ring_node.u_table_gate.*}]\n"
open(sys.argv[2], "w").write(text)
PY
expect_fail shift_table_gate shift_SS_gates

exit $failed
