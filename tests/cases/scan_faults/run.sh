#!/usr/bin/env bash
set -uo pipefail

netlist=${1:-build/rosefish_cre/6_final.v}
chains=${2:-build/rosefish_cre/scan_chains.txt}
fault_dir=${FAULT_DIR:-build/scan_faults}
mkdir -p "$fault_dir"

if ! python3 tests/cases/scan_faults/make_fault.py "$netlist" "$chains" "$fault_dir/faulty.v"; then
  echo "scan faults: 0 passed, 1 failed (the faulty netlist could not be made)"
  exit 1
fi

# Chains 2, 3 and 5 must fail and the other six must pass.
output=$(SCAN_OUT="$fault_dir/check" python3 checks/scan_shift/run.py "$fault_dir/faulty.v" "$chains" 2>&1)
status=$?
echo "$output"
failing=$(grep -E "^chain [0-9]+: length" <<< "$output" | grep -v " 0 mismatches" | cut -d: -f1 | tr '\n' ' ')
if [ $status -ne 0 ] && [ "$failing" = "chain 2 chain 3 chain 5 " ] \
  && grep -q "^scan shift: 6 passed, 3 failed" <<< "$output"; then
  echo "scan faults: 1 passed, 0 failed"
else
  echo "scan faults: 0 passed, 1 failed (exit $status, failing: ${failing:-none})"
  exit 1
fi
