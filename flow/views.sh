#!/usr/bin/env bash
set -euo pipefail
for corner in SS TT FF; do
  VIEW_CORNER=$corner openroad -no_init -exit flow/views.tcl
done
ls -l "$OUT_DIR/views"
