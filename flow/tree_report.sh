#!/usr/bin/env bash
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
if [ $# -ne 3 ]; then
  echo "usage: tree_report.sh DB SPEF|placement|global_route OUT_DIR" >&2
  exit 2
fi
db="$1"; parasitics="$2"; out="$3"
mkdir -p "$out"
rm -f "$out"/tree_*.txt "$out"/tree.txt
: "${PLATFORM_DIR:?PLATFORM_DIR is not set}"
export OUT_DIR="${OUT_DIR:-$out}" REPORT_DIR="${REPORT_DIR:-$out}"
export CONSTRAINTS_DIR="${CONSTRAINTS_DIR:-$here/../constraints}"
pids=()
for corner in SS TT FF; do
  (
    export TREE_DB="$db" TREE_CORNER="$corner" TREE_OUT="$out/tree_$corner.txt"
    if [ "$parasitics" = placement ] || [ "$parasitics" = global_route ]; then
      export TREE_ESTIMATE="$parasitics"
    else
      export TREE_SPEF="$parasitics"
    fi
    openroad -no_init -exit -threads "${TREE_THREADS:-4}" "$here/tree_report.tcl" > "$out/tree_$corner.log" 2>&1
  ) &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  grep -h "TREE ERROR\|^Error" "$out"/tree_*.log >&2 || true
  echo "tree_report: a corner failed" >&2
  exit 1
fi
python3 "$here/tree_table.py" "$out"/tree_SS.txt "$out"/tree_TT.txt "$out"/tree_FF.txt > "$out/tree.txt"
cat "$out/tree.txt"
