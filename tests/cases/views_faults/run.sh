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
rm "$work/sdc_budget/rosefish_cre_func.sdc"
python3 - "$views/rosefish_cre_func.sdc" "$work/sdc_budget/rosefish_cre_func.sdc" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(set_input_delay )360(\.0+)?( .*-max .*s_axis_tuser)", r"\g<1>900\3", text)
assert count > 0, "no s_axis_tuser input delay of 360 in the constraints"
open(sys.argv[2], "w").write(text)
PY
expect_fail sdc_budget func_setup

exit $failed
