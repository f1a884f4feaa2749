#!/usr/bin/env bash
set -euo pipefail

for corner in SS TT FF; do
  VIEW_CORNER=$corner VIEW_MODE=func openroad -no_init -exit flow/views.tcl
  VIEW_CORNER=$corner VIEW_MODE=shift openroad -no_init -exit flow/views.tcl
done

# REPORTS FOR THE NIC TOP
cp "$OUT_DIR/scan_chains.txt" "$REPORT_DIR/pins.txt" "$REPORT_DIR/boundary_SS.txt" "$REPORT_DIR/boundary_TT.txt" \
  "$REPORT_DIR/boundary_FF.txt" "$OUT_DIR/views/"

# MANIFEST
cd "$OUT_DIR/views"
for file in rosefish_cre.gds rosefish_cre.lef rosefish_cre_SS.lib rosefish_cre_TT.lib rosefish_cre_FF.lib \
  rosefish_cre.v rosefish_cre.spef rosefish_cre_func_SS.sdc rosefish_cre_func_TT.sdc rosefish_cre_func_FF.sdc \
  rosefish_cre_shift_SS.sdc rosefish_cre_shift_TT.sdc rosefish_cre_shift_FF.sdc scan_chains.txt pins.txt \
  boundary_SS.txt boundary_TT.txt boundary_FF.txt; do
  [ -s "$file" ] || { echo "views: $file is missing or empty" >&2; exit 1; }
  printf '%s %s %s\n' "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$file"
done > manifest.txt
cat manifest.txt
