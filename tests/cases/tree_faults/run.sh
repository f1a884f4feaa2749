#!/usr/bin/env bash
set -uo pipefail

tree=${1:?usage: run.sh TREE_DIR DB WORK_DIR}
db=${2:?usage: run.sh TREE_DIR DB WORK_DIR}
work=${3:?usage: run.sh TREE_DIR DB WORK_DIR}
flow=$(cd "$(dirname "$0")/../../../flow" && pwd)
failed=0
rm -rf "$work"
mkdir -p "$work"

# Each fault must stop the measurement with the named cause.
expect_fail() {
  local name=$1 cause=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL tree fault $name: the measurement passed"
    failed=1
  elif grep -q -- "$cause" "$work/$name.log"; then
    echo "PASS tree fault $name: $(grep -m1 -- "$cause" "$work/$name.log")"
  else
    echo "FAIL tree fault $name: it failed, but not with '$cause'"
    failed=1
  fi
}

copy_corners() {
  mkdir -p "$work/$1"
  cp "$tree"/tree_SS.txt "$tree"/tree_TT.txt "$tree"/tree_FF.txt "$work/$1/"
}

# GOOD FIGURES
if python3 "$flow/tree_table.py" "$tree"/tree_SS.txt "$tree"/tree_TT.txt "$tree"/tree_FF.txt > "$work/good.log" 2>&1; then
  echo "PASS tree figures: the measured corners make a table"
else
  echo "FAIL tree figures: the measured corners make no table"
  failed=1
fi

# SPREAD MISSING AT FF
copy_corners spread
sed -i '/^clk spread_mid /d' "$work/spread/tree_FF.txt"
expect_fail spread "figure ('clk', 'spread_mid') is missing" \
  python3 "$flow/tree_table.py" "$work"/spread/tree_SS.txt "$work"/spread/tree_TT.txt "$work"/spread/tree_FF.txt

# UNREAD LINE
copy_corners unread
echo "clk registers_mid 13276 n/a" >> "$work/unread/tree_TT.txt"
expect_fail unread "unread line" \
  python3 "$flow/tree_table.py" "$work"/unread/tree_SS.txt "$work"/unread/tree_TT.txt "$work"/unread/tree_FF.txt

# CORNER MISSING
copy_corners corner
expect_fail corner "No such file" \
  python3 "$flow/tree_table.py" "$work"/corner/tree_SS.txt "$work"/corner/tree_TT.txt "$work"/corner/tree_XX.txt

# CORNER WITHOUT LIBERTY
mkdir -p "$work/platform/lib/NLDM"
expect_fail liberty "TREE ERROR no LVT Liberty for corner SS" \
  env PLATFORM_DIR="$work/platform" TREE_DB="$db" TREE_CORNER=SS TREE_ESTIMATE=placement TREE_OUT="$work/liberty.txt" \
  OUT_DIR="$work" REPORT_DIR="$work" CONSTRAINTS_DIR="$flow/../constraints" \
  openroad -no_init -exit "$flow/tree_report.tcl"

# UNKNOWN CORNER
expect_fail unknown "TREE ERROR corner XX" \
  env TREE_DB="$db" TREE_CORNER=XX TREE_ESTIMATE=placement TREE_OUT="$work/liberty.txt" \
  OUT_DIR="$work" REPORT_DIR="$work" CONSTRAINTS_DIR="$flow/../constraints" \
  openroad -no_init -exit "$flow/tree_report.tcl"

# PARASITICS MISSING
expect_fail spef "TREE ERROR parasitics" \
  env TREE_DB="$db" TREE_CORNER=FF TREE_SPEF="$work/none.spef" TREE_OUT="$work/spef.txt" \
  OUT_DIR="$work" REPORT_DIR="$work" CONSTRAINTS_DIR="$flow/../constraints" \
  openroad -no_init -exit "$flow/tree_report.tcl"

exit $failed
