#!/usr/bin/env bash
set -euo pipefail

views=${1:?usage: run.sh VIEWS_DIR BOUNDARY_REPORT WORK_DIR}
boundary=${2:?usage: run.sh VIEWS_DIR BOUNDARY_REPORT WORK_DIR}
work=${3:?usage: run.sh VIEWS_DIR BOUNDARY_REPORT WORK_DIR}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

# TECHNOLOGY LEF WITH OVERLAP
# The kit's technology LEF has its OVERLAP layer commented out, and the
# abstract's outline is drawn on it, so the check reads a copy that defines it.
sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' -e 's/^#END OVERLAP/END OVERLAP/' \
  "$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef" > "$work/tech_overlap.lef"
grep -q '^LAYER OVERLAP' "$work/tech_overlap.lef" || { echo "FAIL views: no OVERLAP layer in the technology LEF copy"; exit 1; }

# ABSTRACT AND TIMING MODELS
VIEWS_DIR=$views WORK_DIR=$work openroad -no_init -no_splash -threads 4 -exit "$here/abstract.tcl" > "$work/abstract.log" 2>&1 || true
grep -E '^(PASS|FAIL) ' "$work/abstract.log" || true

# NETLIST, PARASITICS AND CONSTRAINTS
# One session for each mode and corner, side by side; each reads the SDC
# file written for its corner.
sessions=""
for mode in func shift; do
  for corner in SS TT FF; do
    MODE=$mode CORNER=$corner VIEWS_DIR=$views BOUNDARY_DIR=$(dirname "$boundary") \
      sta -no_init -no_splash -threads 2 -exit "$here/netlist.tcl" > "$work/netlist_${mode}_$corner.log" 2>&1 &
    sessions+=" netlist_${mode}_$corner"
  done
done
wait
for log in $sessions; do
  grep -E '^(PASS|FAIL|REPORT) ' "$work/$log.log" || true
done

# VERDICT
# Each session ends with its own closing line, so a crash or an error before
# it counts as a failure.
failed=0
for log in abstract $sessions; do
  if ! grep -q "^DONE $log" "$work/$log.log"; then
    echo "FAIL views: the $log session did not finish, see $work/$log.log"
    grep -m3 -E 'Error|ERROR' "$work/$log.log" || true
    failed=1
  fi
  if grep -q '^FAIL ' "$work/$log.log"; then
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "views: FAIL"
  exit 1
fi
echo "views: PASS"
