#!/usr/bin/env bash
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/platform/asap7}
withdrawn=fakeram7_256x256

if [ ! -f "$source_dir/config.mk" ]; then
  echo "release: no ASAP7 platform at $source_dir" >&2
  exit 1
fi

# COPY
rm -rf "$target_dir"
mkdir -p "$target_dir"
tar -C "$source_dir" --exclude="*${withdrawn}*" -cf - . | tar -C "$target_dir" -xf -

# WITHDRAWN VIEWS
# Views of the macro are named after it; a file that only mentions it would
# survive the exclusion above, so search the contents as well.
leftover=$(grep -rlI "$withdrawn" "$target_dir" || true)
leftover+=$(find "$target_dir" -name "*${withdrawn}*")
if [ -n "$leftover" ]; then
  echo "release: $withdrawn still present in:" >&2
  echo "$leftover" >&2
  exit 1
fi

# MANIFEST
{
  echo "source $source_dir"
  echo "withdrawn $withdrawn"
  (cd "$source_dir" && find . -name "*${withdrawn}*" -type f | sort | sed 's/^/removed /')
  echo "content $(cd "$target_dir" && find . -type f ! -name RELEASE -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1)"
} > "$target_dir/RELEASE"

echo "release: $(find "$target_dir" -type f | wc -l) files in $target_dir, $withdrawn removed"
