#!/usr/bin/env bash
set -uo pipefail

rtl_dir=${RTL_DIR:-rtl}
fault_dir=${FAULT_DIR:-build/reset_faults}
caught=0
missed=0

for entry in ingress_ready:core egress_valid:core ring_out_valid:ring; do
  fault=${entry%%:*}
  domain=${entry#*:}
  if ! python3 tests/cases/reset_faults/make_fault.py "$fault" "$rtl_dir" "$fault_dir/$fault/rtl"; then
    echo "MISSED $fault: the faulty RTL could not be made"
    missed=$((missed + 1))
    continue
  fi
  output=$(XCHECK_OUT="$fault_dir/$fault" bash checks/reset_xcheck/run.sh "$fault_dir/$fault/rtl" 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -q "^unknown $domain output" <<< "$output" \
    && grep -q "^RESET XCHECK FAIL unknown control outputs" <<< "$output"; then
    echo "caught $fault: $(grep -m1 "^unknown $domain output" <<< "$output")"
    caught=$((caught + 1))
  else
    echo "MISSED $fault: exit $status, no unknown $domain output"
    echo "$output" | tail -n 5
    missed=$((missed + 1))
  fi
done

echo "reset faults: $caught passed, $missed failed"
[ $missed -eq 0 ]
