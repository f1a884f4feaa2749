#!/usr/bin/env bash
set -euo pipefail

name=${1:?usage: flow/stage.sh NAME --in FILE... --out FILE... -- COMMAND...}
shift
inputs=()
outputs=()
mode=""
while [ $# -gt 0 ]; do
  case $1 in
    --in) mode=in ;;
    --out) mode=out ;;
    --) shift; break ;;
    *)
      if [ "$mode" = in ]; then inputs+=("$1"); else outputs+=("$1"); fi ;;
  esac
  shift
done

stamp_dir=${STAMP_DIR:?STAMP_DIR is not set}
log_dir=${LOG_DIR:?LOG_DIR is not set}
mkdir -p "$stamp_dir" "$log_dir"
stamp=$stamp_dir/$name.sha256
log=$log_dir/$name.log

for file in "${inputs[@]}"; do
  if [ ! -e "$file" ]; then
    echo "$name: input $file is missing" >&2
    exit 1
  fi
done

# A stage reruns when the content of an input or its command changes, or an
# output is missing. File dates are not used, because the checkout is laid
# anew for every session while build/ is kept.
digest=$(
  {
    printf '%s\n' "$*"
    for file in "${inputs[@]}"; do
      if [ -d "$file" ]; then
        (cd "$file" && find . -type f -print0 | sort -z | xargs -0 sha256sum)
      else
        printf '%s ' "$(basename "$file")"
        sha256sum < "$file"
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

current=yes
for file in "${outputs[@]}"; do
  [ -e "$file" ] || current=no
done
if [ "$current" = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] && [ "${FORCE:-0}" != 1 ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  echo "$name: failed after $(( $(date +%s) - start )) s; last lines of $log:" >&2
  tail -n 20 "$log" >&2
  exit 1
fi
for file in "${outputs[@]}"; do
  if [ ! -e "$file" ]; then
    echo "$name: did not write $file" >&2
    exit 1
  fi
done
echo "$digest" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
